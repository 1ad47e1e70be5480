# bad copies of a hand-off folder for scripts/check_handoff.py, written to build/checks/handoff
#   python3 tests/cases/handoff/bad_folders.py build/handoff
import os
import shutil
import sys
from pathlib import Path

import klayout.db

source = Path(sys.argv[1])
out = Path("build/checks/handoff")


def copy(name):
    """A copy of the folder with every file linked, so that a planted file must replace its link."""
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    for path in source.rglob("*"):
        if path.is_file():
            target = folder / path.relative_to(source)
            target.parent.mkdir(parents=True, exist_ok=True)
            os.link(path, target)
    return folder


folder = copy("missing")
(folder / "fsu_top" / "fsu_top_shift_fast.lib").unlink()
print(f"{folder}: fsu_top_shift_fast.lib removed")

folder = copy("corner")
target = folder / "fsu_slice" / "fsu_slice_fast.lib"
target.unlink()
shutil.copyfile(source / "fsu_slice" / "fsu_slice_slow.lib", target)
print(f"{folder}: fsu_slice_fast.lib holds the slow view")

folder = copy("unmerged")
target = folder / "fsu_top" / "fsu_top.gds"
layout = klayout.db.Layout()
layout.read(str(source / "fsu_top" / "fsu_top.gds"))
merged = layout.cell("fsu_slice")
merged.clear_shapes()
for child in list(merged.each_inst()):
    child.delete()
target.unlink()
layout.write(str(target))
print(f"{folder}: fsu_top.gds with an empty fsu_slice cell")

folder = copy("pin")
target = folder / "fsu_top" / "fsu_top.lef"
text = (source / "fsu_top" / "fsu_top.lef").read_text()
target.unlink()
target.write_text(text.replace("PIN tap_tdo\n", "PIN tap_tdo_out\n").replace("END tap_tdo\n", "END tap_tdo_out\n"))
print(f"{folder}: tap_tdo named tap_tdo_out in fsu_top.lef")
