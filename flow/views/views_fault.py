"""Planted fault for the views check: a copy of the views in which the FF
early model is the FF late model with every clock-to-output value 5 ps
later. The other files are links to the built ones."""
import re
import sys
from pathlib import Path

views, fault = Path(sys.argv[1]), Path(sys.argv[2])
fault.mkdir(parents=True, exist_ok=True)
for old in fault.iterdir():
    if old.is_symlink() or old.is_file():
        old.unlink()
for name in ["chest.gds", "chest.lef", "chest.v", "chest_pg.v", "chest.spef", "chest.sdc", "chest_shift.sdc",
             "chest_ss.lib", "chest_ff.lib", "chest_ss_min.lib"]:
    (fault / name).symlink_to((views / name).resolve())
late = (views / "chest_ff.lib").read_text()
early, renamed = re.subn(r"^library \(chest_ff\) \{", "library (chest_ff_min) {", late, count=1, flags=re.M)


def later(match):
    values = ",".join(f"{float(value) + 5.0:.5f}" for value in match.group(2).split(","))
    return f'{match.group(1)}values("{values}");'


early, moved = re.subn(r'((?:cell_rise|cell_fall)\(\w+\) \{\s*index_1\("[^"]+"\);\s*)values\("([^"]+)"\);',
                       later, early)
if renamed != 1 or moved == 0:
    sys.exit(f"views fault: library renamed {renamed} times, {moved} tables moved")
(fault / "chest_ff_min.lib").write_text(early)
print(f"views fault: chest_ff_min.lib is chest_ff.lib with {moved} clock-to-output tables 5 ps later")
