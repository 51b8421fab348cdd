"""Write the [frozen] except list of signoff/ssb_pipe_eco.toml from the ECO stage's list of removed cells.

The ECO stage (flow/eco_insert.tcl) removes the frozen interior flags and their compare logic and
writes their names to build/ssb_pipe_eco/reports/eco_removed.txt. Synthesis names those cells anew
in each build of the pipe, so the list is written again after each build. The flags' registers
stand under one pattern; every other name is listed.

usage: python3 flow/eco_except.py [--check]
  --check  fail if the committed list differs from the one that would be written
"""
import pathlib
import re
import sys

TOML = pathlib.Path("signoff/ssb_pipe_eco.toml")
REMOVED = pathlib.Path("build/ssb_pipe_eco/reports/eco_removed.txt")
PATTERN = "u_crossbar.interior_q*"
HEADER = ("# Cells of the start database that the ECO stage removed, written by flow/eco_except.py from\n"
          "# build/ssb_pipe_eco/reports/eco_removed.txt.\n")


def block(names):
    rows = [f'    "{PATTERN}",']
    listed = [n for n in names if not n.startswith(PATTERN.rstrip("*"))]
    for start in range(0, len(listed), 8):
        rows.append("    " + " ".join(f'"{n}",' for n in listed[start:start + 8]))
    return HEADER + "except = [\n" + "\n".join(rows) + "\n]\n"


def main():
    if not REMOVED.is_file():
        sys.exit(f"eco_except: {REMOVED} is missing; run make eco-route-pipe first")
    names = [line.strip() for line in REMOVED.read_text().splitlines() if line.strip()]
    if not names:
        sys.exit(f"eco_except: {REMOVED} lists no cell")
    text = TOML.read_text()
    found = re.search(r"(# Cells of [^\n]*\n(?:#[^\n]*\n)*)?except = \[\n.*?\n\]\n", text, re.S)
    if not found:
        sys.exit(f"eco_except: no except list in {TOML}")
    new = text[:found.start()] + block(names) + text[found.end():]
    if "--check" in sys.argv[1:]:
        if new != text:
            sys.exit(f"eco_except: the except list in {TOML} is not the one of {REMOVED}")
        print(f"eco_except: {TOML} lists the {len(names)} removed cells")
        return
    TOML.write_text(new)
    print(f"eco_except: {len(names)} removed cells written to {TOML}")


if __name__ == "__main__":
    main()
