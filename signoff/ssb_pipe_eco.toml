include = "signoff/ssb_pipe.limits.toml"
design = "eco/ssb_pipe.json"

# ECO DATABASE
# The ECO stage writes these from the signed routed pipe database.
[files]
synth = "build/ssb_pipe_eco/1_synth.v"
odb = "build/ssb_pipe_eco/6_fix.odb"
gds = "build/ssb_pipe_eco/6_fix.gds"

[frozen]
start = "build/ssb_pipe/6_final.odb"
keep = ["outline", "pins", "pin_order", "placement"]
reason = "The late change is an ECO on the signed pipe: outline, pins and macro placement stay as frozen, and only the new cells are placed. The frozen interior flags (interior_q) and their compare logic feed nothing once the new tap_interior drives its register, so the ECO stage removes them and bridges their scan links."
# Cells of the start database that the ECO stage removed, written by flow/eco_except.py from
# build/ssb_pipe_eco/reports/eco_removed.txt.
except = [
    "u_crossbar.interior_q*",
    "_26632_", "_26634_", "_26635_", "_26636_", "_26637_", "_26638_", "_26639_", "_26641_",
    "_26642_", "_26643_", "_26644_", "_26645_", "_26646_", "_26647_", "_26648_", "_26649_",
    "_26650_", "_26651_", "_26652_", "_26653_", "_26654_", "_26655_", "_26656_", "_26657_",
    "_26658_", "_26659_", "_26660_", "_26661_", "_26662_", "_26663_", "_26664_", "_26665_",
    "_26666_", "_26667_", "_26668_", "_26669_", "_26670_", "_26671_", "_26672_", "_26673_",
    "_26674_", "_26675_", "_26676_", "_26677_", "_26678_", "_26679_", "_26680_", "_26681_",
    "_26682_", "_26683_", "_26684_", "_26685_", "_26686_", "_26687_", "_26688_", "_26689_",
    "_26690_", "_26691_", "_26692_", "_26694_", "_26696_", "_26697_", "_26698_", "_26700_",
    "_26701_", "_26704_", "_26705_", "_26706_", "_26707_", "_26710_", "_26712_", "_26713_",
    "_26714_", "_26715_", "_26716_", "_26717_", "_26718_", "_26719_", "_26720_", "_26721_",
    "_26722_", "_26723_", "_26725_", "_26726_", "_26727_", "_26729_", "_26731_", "_26732_",
    "_26735_", "_26736_", "_26737_", "_26738_", "_26739_", "_26740_", "_26741_", "_26742_",
    "_26743_", "_26744_", "_26745_", "_26747_", "_26748_", "_26749_", "_26750_", "_26751_",
    "_26752_", "_26753_", "_26754_", "_26755_", "_26756_", "_26757_", "_26758_", "_26759_",
    "_26760_", "_26761_", "_26762_", "_26763_", "_26764_", "_26765_", "_26766_", "_26767_",
    "_26769_", "_26770_", "_26771_", "_26772_", "_26773_", "_26774_", "_26775_", "_26776_",
    "_26777_", "_26778_", "_26779_", "_26780_", "_26781_", "_26782_", "_26783_", "_26784_",
    "_26785_", "_26786_", "_26787_", "_26788_", "_26789_", "_26790_", "_26791_", "_26792_",
    "_26793_", "_26794_", "_26796_", "_26797_", "_26798_", "_26799_", "_26800_", "_26801_",
    "_26802_", "_26805_", "_26806_", "_26807_", "_26808_", "_26809_", "_26810_", "_26989_",
    "_26990_", "_26991_", "_26992_", "_26993_", "_26994_", "_27088_", "hold6672", "hold7642",
    "hold8031", "place2275", "place3073", "place3152", "place3156",
]

# PORT BUDGETS
# Derived from the top's budgets in the plan, section Timing budgets.
[[timing.port]]
name = ["tap_*"]
output_ns = [0.0, 0.82]

[[timing.port]]
name = ["in_ready"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["in_valid", "in_start", "in_data*", "desc_*", "rst_n"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/ssb_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssb_pipe.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, and the RTL ties scan_out low"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]
