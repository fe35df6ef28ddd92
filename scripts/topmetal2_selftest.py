# Self-test of the TopMetal2 check
import os
import subprocess
import sys

import klayout.db as kdb

work = sys.argv[1]
os.makedirs(work, exist_ok=True)
check = os.path.join(os.path.dirname(os.path.abspath(__file__)), "topmetal2.py")


# Write a small layout with two TopMetal1 straps and, if asked, one TopMetal2 rectangle in a subcell
def make_gds(path, top_metal2):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mta")
    strap = layout.layer(126, 0)
    top.shapes(strap).insert(kdb.DBox(0.0, 0.0, 2.2, 100.0))
    top.shapes(strap).insert(kdb.DBox(20.0, 0.0, 26.4, 100.0))
    top.shapes(layout.layer(67, 0)).insert(kdb.DBox(0.0, 0.0, 50.0, 0.5))
    if top_metal2:
        child = layout.create_cell("macro")
        child.shapes(layout.layer(134, 0)).insert(kdb.DBox(0.0, 0.0, 4.0, 4.0))
        top.insert(kdb.DCellInstArray(child.cell_index(), kdb.DTrans(10.0, 10.0)))
    layout.write(path)
    print(f"selftest topmetal2: wrote {path}", flush=True)


# Run the check and compare its verdict and message with the expected ones
def expect(name, path, verdict, text):
    result = subprocess.run([sys.executable, check, path], capture_output=True, text=True)
    print(result.stdout, end="")
    lines = result.stdout.strip().splitlines()
    last = lines[-1] if lines else ""
    passed = result.returncode == 0
    if last.startswith(f"TOPMETAL2 {verdict}:") and text in last and passed == (verdict == "PASS"):
        print(f"selftest {name}: ok")
        return 0
    print(f"selftest {name}: MISS, expected {verdict} with '{text}'")
    return 1


clean = os.path.join(work, "clean.gds")
marked = os.path.join(work, "top_metal2.gds")
make_gds(clean, False)
make_gds(marked, True)
misses = expect("clean", clean, "PASS", "widest TopMetal1 shape 6.400 um")
misses += expect("top_metal2", marked, "FAIL", "1 shapes on TopMetal2")
misses += expect("missing", os.path.join(work, "missing.gds"), "FAIL", "no GDS")
if misses:
    print(f"SELFTEST FAIL: {misses} of 3 cases went wrong")
    sys.exit(1)
print("SELFTEST PASS: the TopMetal2 check passed the clean layout and failed the other two")
