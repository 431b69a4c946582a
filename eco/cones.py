# Changed registers and their fan-in cones
import argparse
import json
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="release 1.1's synthesized netlist")
parser.add_argument("--patched", required=True, help="the patched RTL's synthesized netlist")
parser.add_argument("--patch", required=True, help="the RTL patch")
parser.add_argument("--source", required=True, help="the patched copy of the sources")
parser.add_argument("--netlist", required=True, help="the netlist to write, the ECO's files.synth")
parser.add_argument("--top", required=True)
parser.add_argument("--liberty", required=True, nargs="+", help="cell Liberty first, then the macros'")
parser.add_argument("--work", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)


def fail(message):
    print(f"cones: FAIL {message}")
    sys.exit(1)


def run_yosys(name, script):
    path = os.path.join(args.work, name + ".ys")
    with open(path, "w") as handle:
        handle.write(script)
    log = os.path.join(args.work, name + ".log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-s", path], stdout=handle, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR="/tmp")).returncode
    if status != 0:
        fail(f"yosys {name} exited with {status}, see {log}")
    with open(log) as handle:
        return handle.read()


# Split a netlist into its modules
def modules_of(path):
    with open(path) as handle:
        text = handle.read()
    found = {}
    for match in re.finditer(r"^module (\S+)\s*\(.*?^endmodule\n", text, re.S | re.M):
        found[match.group(1).lstrip("\\")] = match.group(0)
    return found


base = modules_of(args.base)
patched = modules_of(args.patched)
if args.top not in patched:
    fail(f"no module {args.top} in {args.patched}")

# Find each module's instance path from the top
instance_pattern = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
paths = {args.top: ""}
pending = [args.top]
while pending:
    module = pending.pop()
    for master, name in instance_pattern.findall(patched[module]):
        master = master.lstrip("\\")
        if master in patched:
            prefix = paths[module]
            paths[master] = (prefix + "/" if prefix else "") + name.lstrip("\\")
            pending.append(master)

# Find the modules whose RTL the patch changes
# Yosys numbers its internal names across the whole design, so a change in
# one unit renumbers the units synthesized after it, and some multiplier
# units then come out restructured although their RTL is unchanged. Only the
# modules of the patched RTL files are taken from the new netlist.
with open(args.patch) as handle:
    patched_files = re.findall(r"^\+\+\+ b/(\S+)", handle.read(), re.M)
rtl_modules = set()
for path in patched_files:
    if path.startswith("rtl/"):
        with open(os.path.join(args.source, path)) as handle:
            rtl_modules.update(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
print(f"cones: the patch changes {' '.join(patched_files)}, RTL modules {' '.join(sorted(rtl_modules))}")
if set(base) != set(patched):
    fail("the two netlists have different module sets")
changed = sorted(name for name in patched if name.split("$")[0] in rtl_modules)
differing = sorted(name for name in patched if base[name] != patched[name])
print(f"cones: {len(patched)} modules, {len(changed)} from patched RTL: {' '.join(changed)}")
print(f"cones: {len(differing)} differ in text: {' '.join(differing)}")
if not changed:
    fail("no synthesized module comes from the patched RTL")
if args.top in changed:
    fail("the top module changed; this script handles changes inside units only")
scopes = [paths[name] for name in changed]
print(f"cones: changed instances {' '.join(scopes)}")

# Write the ECO's netlist: release 1.1's modules, the patched ones replaced
with open(args.base) as handle:
    text = handle.read()
for name in changed:
    text = text.replace(base[name], patched[name], 1)
with open(args.netlist, "w") as handle:
    handle.write(text)
print(f"cones: wrote {args.netlist}")


# Prove each changed module's registers against release 1.1's
# Internal wire names are hidden, so that only ports and register outputs are
# paired. A register whose output is not proved equal, or that is new, is a
# changed register.
def submodules_of(text):
    names = []
    for master, _ in instance_pattern.findall(text):
        master = master.lstrip("\\")
        if master in patched and master not in names:
            names.append(master)
            names.extend(name for name in submodules_of(patched[master]) if name not in names)
    return names


def rename_module(text, old, new):
    return text.replace("module \\" + old + " ", "module " + new + " ", 1).replace("module " + old + " ", "module " + new + " ", 1)


unproven = {}
for index, name in enumerate(changed):
    parts = [rename_module(base[name], name, f"gold_{index}"), rename_module(patched[name], name, f"gate_{index}")]
    for sub in submodules_of(patched[name]):
        if sub in changed:
            fail(f"nested changed modules {name} and {sub}")
        parts.append(patched[sub])
    source = os.path.join(args.work, f"module_{index}.v")
    with open(source, "w") as handle:
        handle.write("\n".join(parts))
    script = f"read_liberty -ignore_miss_func {args.liberty[0]}\n"
    script += "".join(f"read_liberty -lib {path}\n" for path in args.liberty[1:])
    script += f"""read_verilog {source}
flatten gold_{index} gate_{index}
rename -hide gold_{index}/w:_* gate_{index}/w:_*
equiv_make gold_{index} gate_{index} equiv_{index}
hierarchy -top equiv_{index}
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status
"""
    log = run_yosys(f"equiv_{index}", script)
    summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if not summary:
        fail(f"no equivalence summary for {name}")
    names = re.findall(r"Unproven \$equiv \S+: (\S+) (\S+)", log)
    unproven[name] = sorted({gold.lstrip("\\").removesuffix("_gold") for gold, _ in names})
    print(f"cones: {name}: {summary.group(1)} proven, {summary.group(2)} unproven "
          f"({' '.join(unproven[name])})")
    if int(summary.group(2)) != len(names):
        fail(f"read {len(names)} unproven names of {summary.group(2)}")

# Flatten the patched netlist with the layout's names
script = "".join(f"read_liberty -lib {path}\n" for path in args.liberty)
flat_json = os.path.join(args.work, "patched_flat.json")
script += f"""read_verilog {args.netlist}
hierarchy -top {args.top}
flatten -separator /
write_json {flat_json}
"""
run_yosys("flatten", script)
with open(flat_json) as handle:
    netlist = json.load(handle)["modules"][args.top]
cells = netlist["cells"]
ports = netlist["ports"]


def is_register(cell):
    return re.match(r"sky130_fd_sc_hd__(s?df|s?dl|edf)", cell["type"]) is not None


def is_macro(cell):
    return cell["type"].startswith("sky130_sram_")


# Cells of the changed modules, without their unchanged submodules
kept_units = [path for name, path in paths.items() if name not in changed
              and any(path.startswith(scope + "/") for scope in scopes)]


def in_scope(name):
    return (any(name.startswith(scope + "/") for scope in scopes)
            and not any(name.startswith(unit + "/") for unit in kept_units))


# Index the drivers of every bit
drivers = {}
for name, cell in cells.items():
    for pin, direction in cell["port_directions"].items():
        if direction == "output":
            for bit in cell["connections"][pin]:
                drivers[bit] = (name, pin)
port_bits = {}
for name, port in ports.items():
    if port["direction"] == "input":
        for offset, bit in enumerate(port["bits"]):
            port_bits[bit] = name if len(port["bits"]) == 1 else f"{name}[{offset}]"

# Registers of the changed units whose next state is not proved, or that are new
# An unproven point is a register's data input (NAME_reg.D) or a wire that a
# register drives.
wires_of_bit = {}
for wire, entry in netlist["netnames"].items():
    for position, bit in enumerate(entry["bits"]):
        name = wire if len(entry["bits"]) == 1 else f"{wire}[{entry.get('offset', 0) + position}]"
        wires_of_bit.setdefault(bit, []).append(name)
base_instances = set()
for name in changed:
    for master, instance in instance_pattern.findall(base[name]):
        base_instances.add(paths[name] + "/" + instance.lstrip("\\"))
registers = []
for name, cell in cells.items():
    if not (in_scope(name) and is_register(cell)):
        continue
    scope = next(scope for scope in scopes if name.startswith(scope + "/"))
    module = changed[scopes.index(scope)]
    outputs = [bit for pin, direction in cell["port_directions"].items() if direction == "output"
               for bit in cell["connections"][pin]]
    local = {wire.removeprefix(scope + "/") for bit in outputs for wire in wires_of_bit.get(bit, [])}
    local |= {name.removeprefix(scope + "/") + "." + pin for pin in cell["port_directions"]}
    new = name not in base_instances
    if new or local & set(unproven[module]):
        registers.append((name, new))
print(f"cones: {len(registers)} changed registers: "
      + " ".join(name + (" (new)" if new else "") for name, new in registers))
if not registers:
    fail("no changed register found")

# Walk each changed register's data inputs back to registers, macros, ports
# and the cells of unchanged units
cone = {}
net_names = {}


def reference(bit):
    if bit in ("0", "1"):
        return {"const": int(bit)}
    if bit in port_bits:
        return {"port": port_bits[bit]}
    if bit not in drivers:
        fail(f"bit {bit} has no driver")
    name, pin = drivers[bit]
    cell = cells[name]
    if is_register(cell) or is_macro(cell) or not in_scope(name) or cell["type"].endswith("__conb_1"):
        return {"inst": name, "pin": pin, "wires": sorted(wires_of_bit.get(bit, []))}
    # Pass through buffers
    # ABC's fanout buffers only repeat their input, and the layout's own
    # drivers serve the copied gates.
    if re.match(r"sky130_fd_sc_hd__(clk)?buf_\d+$", cell["type"]):
        return reference(cell["connections"]["A"][0])
    add_cell(name)
    if bit not in net_names:
        scope = next(scope for scope in scopes if name.startswith(scope + "/"))
        net_names[bit] = f"{scope}/eco_net_{len(net_names)}"
    return {"net": net_names[bit]}


def add_cell(name):
    if name in cone:
        return
    cell = cells[name]
    entry = {"type": cell["type"], "pins": {}}
    cone[name] = entry
    for pin, direction in cell["port_directions"].items():
        bits = cell["connections"][pin]
        if len(bits) != 1:
            fail(f"{name} pin {pin} has {len(bits)} bits")
        if direction == "input":
            entry["pins"][pin] = reference(bits[0])
    for pin, direction in cell["port_directions"].items():
        if direction == "output":
            bit = cell["connections"][pin][0]
            if bit not in net_names:
                scope = next(scope for scope in scopes if name.startswith(scope + "/"))
                net_names[bit] = f"{scope}/eco_net_{len(net_names)}"
            entry["pins"][pin] = {"net": net_names[bit]}


changes = []
for name, new in registers:
    cell = cells[name]
    pins = {}
    for pin, direction in cell["port_directions"].items():
        if direction == "input" and pin != "CLK":
            pins[pin] = reference(cell["connections"][pin][0])
    changes.append({"name": name, "type": cell["type"], "new": new, "pins": pins})

# Name the new cells after the synthesized ones, apart from the layout's names
cells_out = []
for name, entry in sorted(cone.items()):
    scope = next(scope for scope in scopes if name.startswith(scope + "/"))
    local = name.removeprefix(scope + "/").strip("_")
    cells_out.append({"name": f"{scope}/eco_{local}", "source": name, **entry})
print(f"cones: {len(cells_out)} cells in the cones, {len(net_names)} nets")
for entry in cells_out:
    print(f"cones:   {entry['name']} {entry['type'].removeprefix('sky130_fd_sc_hd__')}")

with open(args.out, "w") as handle:
    json.dump({"changed_modules": changed, "scopes": scopes, "unproven": unproven,
               "registers": changes, "cells": cells_out}, handle, indent=1)
print(f"cones: wrote {args.out}")
