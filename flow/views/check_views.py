import os
import re
import subprocess
import sys
from pathlib import Path

views = Path(sys.argv[1])
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def finish():
    if failures:
        print(f"views: FAIL ({len(failures)} failures)")
        sys.exit(1)
    print("views: done")
    sys.exit(0)


def run_sta(name, script):
    script_file = views / "work" / f"{name}.tcl"
    script_file.parent.mkdir(exist_ok=True)
    script_file.write_text(script)
    result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script_file)],
                            capture_output=True, text=True)
    output = result.stdout + result.stderr
    (views / "work" / f"{name}.log").write_text(output)
    if result.returncode != 0:
        fail(f"sta stopped in {name} (exit {result.returncode}): {output.strip().splitlines()[-1:]}")
    return output


def interpolate(index, values, load):
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= load)
    share = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + share * (values[low + 1] - values[low])


# Clock-to-output tables and setup and hold constraints by pin
def read_model(path):
    text = path.read_text()
    outputs = {}
    checks = {}
    for pin, direction, body in re.findall(r'\n    pin\("([^"]+)"\) \{\n      direction : (\w+);(.*?)\n    \}(?=\n)', text, re.S):
        for timing in body.split("timing() {")[1:]:
            related = re.search(r'related_pin : "([^"]+)"', timing)
            kind = re.search(r"timing_type : (\w+);", timing).group(1)
            if direction == "output" and kind in ("rising_edge", "falling_edge"):
                for table in ("cell_rise", "cell_fall"):
                    found = re.search(table + r'\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\)', timing)
                    index = [float(value) for value in found.group(1).split(",")]
                    values = [float(value) for value in found.group(2).split(",")]
                    outputs[(pin, related.group(1), kind, table)] = (index, values)
            elif kind in ("setup_rising", "hold_rising"):
                for found in re.finditer(r'(rise|fall)_constraint\(\w+\) \{\s*values\("([^"]+)"\)', timing):
                    checks[(pin, related.group(1), kind, found.group(1))] = float(found.group(2))
    return outputs, checks


# FILES
names = ["chest.gds", "chest.lef", "chest.v", "chest_pg.v", "chest.spef", "chest.sdc", "chest_shift.sdc", "chest_ss.lib",
         "chest_ff.lib", "chest_ss_min.lib", "chest_ff_min.lib"]
for name in names:
    path = views / name
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{name} is missing or empty")
    else:
        print(f"{name:13} {path.stat().st_size:>13,} bytes")
if failures:
    finish()

# NETLIST PORTS
netlist = (views / "chest.v").read_text()
module = re.search(r"^module chest\b(.*?)^endmodule", netlist, re.S | re.M)
ports = set()
for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;",
                                            module.group(1) if module else "", re.M):
    if msb:
        ports.update(f"{name}[{bit}]" for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1))
    else:
        ports.add(name)
print(f"netlist top ports: {len(ports)} bits")
if not ports:
    fail("chest.v has no module chest with ports")

# ABSTRACT
lef = (views / "chest.lef").read_text()
macro = re.search(r"^MACRO chest\n(.*?)^END chest", lef, re.S | re.M)
body = macro.group(1) if macro else ""
pins = {}
for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \S+\n", body, re.S | re.M):
    use = re.search(r"USE (\w+) ;", pin)
    pins[name] = (use.group(1) if use else "", set(re.findall(r"LAYER (\S+) ;", pin)))
supplies = {name: layers for name, (use, layers) in pins.items() if use in ("POWER", "GROUND")}
signals = set(pins) - set(supplies)
print(f"abstract: {len(pins)} pins, {len(supplies)} of them supplies ({' '.join(sorted(supplies))})")
if len(pins) != len(ports) + len(supplies):
    fail(f"chest.lef has {len(pins)} pins, the netlist {len(ports)} ports and the abstract {len(supplies)} supplies")
if signals != ports:
    fail(f"pins and ports differ: {sorted(signals ^ ports)[:5]}")
if {pins[name][0] for name in supplies} != {"POWER", "GROUND"}:
    fail("chest.lef lacks a power or a ground pin")
for name, layers in supplies.items():
    if layers != {"M9"}:
        fail(f"supply pin {name} is on {sorted(layers)}, not on M9 alone")
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.S | re.M)
blocked = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
metals = sorted(layer for layer in blocked if re.match(r"M\d$", layer))
print(f"abstract obstructions: {' '.join(metals)}")
missing = [f"M{level}" for level in range(1, 8) if f"M{level}" not in blocked]
if missing:
    fail(f"chest.lef does not block {' '.join(missing)}")
if "M9" in blocked:
    fail("chest.lef blocks M9 over the supply pins")

# LIBERTY READ BACK
output = run_sta("read_models", "\n".join([
    f"read_liberty {views / 'chest_ss.lib'}",
    f"read_liberty {views / 'chest_ff.lib'}",
    f"read_liberty {views / 'chest_ss_min.lib'}",
    f"read_liberty {views / 'chest_ff_min.lib'}",
    "foreach library {chest_ss chest_ff chest_ss_min chest_ff_min} {",
    '    if {[llength [get_lib_cells -quiet $library/chest]] != 1} { error "no cell chest in $library" }',
    "}",
    'puts "models read"',
]) + "\n")
if "models read" not in output or re.search(r"^(Warning|Error)", output, re.M):
    fail("sta does not read both models cleanly (work/read_models.log)")

# HANDED SDC ON THE NETLIST
# Each mode's copy is read alone, and the shift copy must hold scan_en at 1.
libraries = os.environ.get("CHEST_SLOW_LIBS", "").split()
if not libraries:
    fail("CHEST_SLOW_LIBS names no Liberty files for the netlist")
else:
    for sdc, mode_value in (("chest.sdc", "0"), ("chest_shift.sdc", "1")):
        output = run_sta(f"read_{sdc.replace('.', '_')}", "\n".join(
            [f"read_liberty {library}" for library in libraries] + [
                f"read_verilog {views / 'chest.v'}",
                "link_design chest",
                'puts "reading sdc"',
                f"read_sdc {views / sdc}",
                'puts "sdc read"',
            ]) + "\n")
        sdc_output = output.split("reading sdc", 1)[-1]
        if "sdc read" not in output or re.search(r"^(Warning|Error)", sdc_output, re.M):
            fail(f"{sdc} does not read cleanly on chest.v (work/read_{sdc.replace('.', '_')}.log)")
        held = re.findall(r"^set_case_analysis (\S+) \[get_ports \{?scan_en\}?\]", (views / sdc).read_text(), re.M)
        if held != [mode_value]:
            fail(f"{sdc} holds scan_en at {held or 'nothing'}, not at {mode_value}")

# CORNERS
slow_outputs, slow_checks = read_model(views / "chest_ss.lib")
fast_outputs, fast_checks = read_model(views / "chest_ff.lib")
if not slow_outputs:
    fail("chest_ss.lib has no clock-to-output arcs")
if set(slow_outputs) != set(fast_outputs):
    fail(f"the models' clock-to-output arcs differ: {sorted(set(slow_outputs) ^ set(fast_outputs))[:3]}")
slower = []
for key in sorted(set(slow_outputs) & set(fast_outputs)):
    index, slow_values = slow_outputs[key]
    fast_index, fast_values = fast_outputs[key]
    for load, slow_delay in zip(index, slow_values):
        if interpolate(fast_index, fast_values, load) >= slow_delay:
            slower.append(key)
            break
if slower:
    fail(f"{len(slower)} clock-to-output arcs are not faster at FF, first {slower[0]}")
else:
    print(f"clock-to-output arcs: {len(slow_outputs)}, every one faster at FF")

# EARLY MODELS
# Each early model has the late model's arcs and constraints, and no
# clock-to-output value later than the late model's at the same load.
for corner, late in (("ss", slow_outputs), ("ff", fast_outputs)):
    early, early_checks = read_model(views / f"chest_{corner}_min.lib")
    late_checks = slow_checks if corner == "ss" else fast_checks
    if set(early) != set(late):
        fail(f"chest_{corner}_min.lib and chest_{corner}.lib differ in clock-to-output arcs: "
             f"{sorted(set(early) ^ set(late))[:3]}")
        continue
    if early_checks != late_checks:
        fail(f"chest_{corner}_min.lib and chest_{corner}.lib differ in setup or hold constraints")
    later = []
    largest = (0.0, None)
    for key in sorted(late):
        index, late_values = late[key]
        early_index, early_values = early[key]
        if early_index != index:
            fail(f"chest_{corner}_min.lib has another load index at {key[0]}")
            continue
        for late_delay, early_delay in zip(late_values, early_values):
            if early_delay > late_delay + 1e-3:
                later.append(key)
                break
            largest = max(largest, (late_delay - early_delay, key[0]))
    if later:
        fail(f"chest_{corner}_min.lib: {len(later)} clock-to-output arcs later than in chest_{corner}.lib, "
             f"first {later[0]}")
    else:
        print(f"early model {corner}: {len(late)} clock-to-output arcs, none later than the late model's; "
              f"largest gap {largest[0]:.1f} ps at {largest[1]}")

# FIGURES
# Clock-to-output at the SDC's 10 fF load, and the largest setup and hold
# constraints, per clock
print(f"{'figure':28} {'clock':8} {'SS ps':>8} {'FF ps':>8}  worst pin at SS")
for clock in sorted({key[1] for key in slow_outputs}):
    worst = {}
    for name, outputs in (("SS", slow_outputs), ("FF", fast_outputs)):
        delays = [(interpolate(*outputs[key], 10.0), key[0]) for key in outputs if key[1] == clock]
        worst[name] = max(delays)
    print(f"{'clock-to-output at 10 fF':28} {clock:8} {worst['SS'][0]:8.1f} {worst['FF'][0]:8.1f}  {worst['SS'][1]}")
for kind in ("setup_rising", "hold_rising"):
    for clock in sorted({key[1] for key in slow_checks if key[2] == kind}):
        worst = {}
        for name, checks in (("SS", slow_checks), ("FF", fast_checks)):
            worst[name] = max((value, key[0]) for key, value in checks.items() if key[1] == clock and key[2] == kind)
        label = f"largest {kind.split('_')[0]}"
        print(f"{label:28} {clock:8} {worst['SS'][0]:8.1f} {worst['FF'][0]:8.1f}  {worst['SS'][1]}")

finish()
