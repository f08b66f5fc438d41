# Static drop of each partition instance

import csv
import json
import os
import subprocess
import sys

import numpy as np
import odb
import openroad

SUPPLY = 0.63
SCALE = 1.25
LIMIT_PCT = float(os.environ.get("DROP_LIMIT_PCT", "3.0"))
# A rise of the virus power that the bench has not measured yet, applied to
# the partition's power and to its own drop alike
RISE = float(os.environ.get("VIRUS_POWER_RISE", "1.0"))
RAILS = ("VDD", "VSS")

out = os.environ["DROP_OUT"]
images = os.environ["DROP_IMAGES"]
top_odb = os.environ["TOP_ODB"]
partition_ir = os.environ.get("PARTITION_IR", "")

# The sign-off command solves the partition at its power corner, which is the
# typical one (0.7 V) unless its configuration names another
partition_supply = float(os.environ.get("PARTITION_IR_SUPPLY", "0.7")) if partition_ir else SUPPLY
estimates = []


def fail(message):
    print(f"FAIL {message}", flush=True)
    sys.exit(1)


def read_own_drop(rail):
    # Read x and y in um and the drop in percent of the partition's supply
    if partition_ir:
        path = os.path.join(partition_ir, "ir", f"{rail}.voltage.csv")
    else:
        path = os.path.join(out, f"partition_{rail}.csv")
    if not os.path.isfile(path):
        fail(f"missing partition drop file {path}")
    points = []
    with open(path) as file:
        reader = csv.DictReader(file)
        fields = {name.lower(): name for name in reader.fieldnames or []}
        x_key = fields.get("x location") or fields.get("x_um") or fields.get("x")
        y_key = fields.get("y location") or fields.get("y_um") or fields.get("y")
        volt_key = fields.get("voltage") or fields.get("voltage_v") or fields.get("v")
        if not (x_key and y_key and volt_key):
            fail(f"{path} has no x, y and voltage columns ({reader.fieldnames})")
        for row in reader:
            try:
                x, y, volts = float(row[x_key]), float(row[y_key]), float(row[volt_key])
            except (TypeError, ValueError):
                fail(f"unreadable line in {path}: {row}")
            drop = partition_supply - volts if rail == "VDD" else volts
            points.append((x, y, 100 * drop / partition_supply))
    if not points:
        fail(f"{path} holds no points")
    return np.array(points), path


def partition_power_mw():
    # Take the partition's virus power as given, from its sign-off run, or else the estimate
    if os.environ.get("PARTITION_POWER_MW"):
        return float(os.environ["PARTITION_POWER_MW"]), "PARTITION_POWER_MW"
    if partition_ir:
        path = os.path.join(partition_ir, "report.json")
        if not os.path.isfile(path):
            fail(f"missing {path}")
        with open(path) as file:
            figures = json.load(file).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{path} gives no power_mw")
        return float(figures["power_mw"]), path
    path = os.path.join(out, "partition_power_mw.txt")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as file:
        return float(file.read().split()[0]), path


# Read the partition's own drop and power
own = {}
for rail in RAILS:
    own[rail], source = read_own_drop(rail)
    print(f"Partition {rail}: worst own drop {own[rail][:, 2].max():.3f}% over {len(own[rail])} points from {source}", flush=True)
power_mw, source = partition_power_mw()
print(f"Partition power {power_mw:.2f} mW from {source}", flush=True)
if RISE != 1.0:
    for rail in RAILS:
        own[rail][:, 2] *= RISE
    power_mw *= RISE
    print(f"Virus power raised by {RISE:.2f} times: partition {power_mw:.2f} mW, worst own drop "
          f"{own['VDD'][:, 2].max():.3f}% VDD, {own['VSS'][:, 2].max():.3f}% VSS", flush=True)
    estimates.append(f"virus power {RISE:.2f} times the measured figure, own drop scaled alike")
if source == "PARTITION_POWER_MW":
    estimates.append(f"partition power of {power_mw:.2f} mW as given")
if not partition_ir:
    estimates.append("partition drop and power from an OpenROAD run of the placed partition at an estimated activity")

# Load the top
if not os.path.isfile(top_odb):
    fail(f"missing database {top_odb}")
tech = openroad.Tech()
design = openroad.Design(tech)
design.evalTclString(f"read_db {top_odb}")
design.evalTclString("source flow/common/libraries.tcl")
design.evalTclString("source $platform/setRC.tcl")
block = design.getBlock()
db_tech = block.getDataBase().getTech()
dbu = block.getDbUnitsPerMicron()
print(f"Top: {top_odb}", flush=True)

# Legalize in this session, so that every cell sits on a rail
design.evalTclString("detailed_placement")

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
design.evalTclString("set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1")
design.evalTclString("set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1")

# Keep the top's data nets still and load each partition with its virus power
# The top's own cells draw clock power alone, since no workload of the top
# is read here.
design.evalTclString("set ::env(SIGNOFF_MODE) func; read_sdc constraints/marcasite_spu.sdc")
design.evalTclString("set_power_activity -global -activity 0.0")
estimates.append("top cells at clock activity alone")
partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "spu_partition"), key=lambda inst: inst.getName())
if len(partitions) != 8:
    fail(f"{len(partitions)} partition instances at the top, 8 expected")
for inst in partitions:
    design.evalTclString(f"set_pdnsim_inst_power -inst {inst.getName()} -power {power_mw * 1e-3}")

# Feed each rail at 16 um pads on the bump array
die = block.getDieArea()
width, height = die.dx() / dbu, die.dy() / dbu
for rail, x0, y0, volts in (("VDD", 25.0, 25.0, SUPPLY), ("VSS", 50.0, 75.0, 0.0)):
    with open(os.path.join(out, f"bumps_{rail}.vsrc"), "w") as file:
        for x in np.arange(x0, width, 50.0):
            for y in np.arange(y0, height, 100.0):
                file.write(f"{x},{y},16.0,{volts}\n")
design.evalTclString(f"set_pdnsim_net_voltage -net VDD -voltage {SUPPLY}")
design.evalTclString("set_pdnsim_net_voltage -net VSS -voltage 0.0")

# Solve each rail and keep the grid nodes on each instance's supply pins
pdnsim = design.getPDNSim()
pin_nodes = {}
for rail in RAILS:
    print(f"Solving the top's {rail}", flush=True)
    design.evalTclString(f"analyze_power_grid -net {rail} -vsrc {out}/bumps_{rail}.vsrc -voltage_file {out}/top_{rail}.csv")
    net = block.findNet(rail)
    layers = set()
    for mterm in partitions[0].getMaster().getMTerms():
        if mterm.getSigType() == ("POWER" if rail == "VDD" else "GROUND"):
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    layers.add(box.getTechLayer().getName())
    if not layers:
        fail(f"spu_partition has no {rail} pins")
    found = {inst.getName(): [] for inst in partitions}
    for layer_name in sorted(layers):
        drops = pdnsim.getIRDropForLayer(net, db_tech.findLayer(layer_name))
        nodes = np.array([(point.getX(), point.getY(), 100 * drop / SUPPLY) for point, drop in drops.items()], dtype=float)
        for inst in partitions:
            box = inst.getBBox()
            inside = (nodes[:, 0] >= box.xMin()) & (nodes[:, 0] <= box.xMax()) & (nodes[:, 1] >= box.yMin()) & (nodes[:, 1] <= box.yMax())
            found[inst.getName()].append(nodes[inside])
    for inst in partitions:
        nodes = np.concatenate(found[inst.getName()])
        if len(nodes) == 0:
            fail(f"no {rail} grid node on the pins of {inst.getName()}")
        pin_nodes[(inst.getName(), rail)] = nodes

# Add the levels for each instance and judge the sum at 1.25 times the power
print(f"{'instance':14} {'rail':4} {'top %':>7} {'own %':>7} {'sum %':>7} {'x1.25 %':>8}  worst pin node (um)", flush=True)
failures = 0
worst = 0.0
rows = []
for inst in partitions:
    for rail in RAILS:
        nodes = pin_nodes[(inst.getName(), rail)]
        hottest = nodes[np.argmax(nodes[:, 2])]
        top_pct = hottest[2]
        own_pct = own[rail][:, 2].max()
        total_pct = SCALE * (top_pct + own_pct)
        worst = max(worst, total_pct)
        verdict = "ok" if total_pct <= LIMIT_PCT else "over"
        failures += verdict == "over"
        rows.append((inst.getName(), rail, top_pct, own_pct, total_pct))
        print(f"{inst.getName():14} {rail:4} {top_pct:7.3f} {own_pct:7.3f} {top_pct + own_pct:7.3f} {total_pct:8.3f}  "
              f"({hottest[0] / dbu:.1f}, {hottest[1] / dbu:.1f}) {verdict}", flush=True)
with open(os.path.join(out, "instance_drop.csv"), "w") as file:
    file.write("instance,rail,top_pct,partition_pct,total_at_1.25_pct\n")
    for name, rail, top_pct, own_pct, total_pct in rows:
        file.write(f"{name},{rail},{top_pct:.4f},{own_pct:.4f},{total_pct:.4f}\n")

# Draw each instance's map in the partition's frame
# Every point takes the partition's own drop plus the top's drop at the
# nearest node on that instance's pins, so a hot spot shows where the bump
# offset of the instance puts it.
os.makedirs(images, exist_ok=True)
for inst in partitions:
    transform = inst.getTransform()
    for rail in RAILS:
        points = own[rail]
        placed = np.empty((len(points), 2))
        for index, (x, y, _) in enumerate(points):
            point = odb.Point(int(round(x * dbu)), int(round(y * dbu)))
            transform.apply(point)
            placed[index] = (point.getX(), point.getY())
        nodes = pin_nodes[(inst.getName(), rail)]
        top_pct = np.empty(len(points))
        for start in range(0, len(points), 2048):
            chunk = placed[start:start + 2048]
            distance = (chunk[:, None, 0] - nodes[None, :, 0]) ** 2 + (chunk[:, None, 1] - nodes[None, :, 1]) ** 2
            top_pct[start:start + 2048] = nodes[np.argmin(distance, axis=1), 2]
        total_pct = SCALE * (points[:, 2] + top_pct)
        volts = SUPPLY * (1 - total_pct / 100) if rail == "VDD" else SUPPLY * total_pct / 100
        map_csv = os.path.join(out, f"{inst.getName()}_{rail}.csv")
        with open(map_csv, "w") as file:
            file.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
            for (x, y, _), value in zip(points, volts):
                file.write(f"-,{rail},-,{x:.4f},{y:.4f},{value:.6f}\n")
        picture = os.path.join(images, f"{inst.getName()}_{rail}.png")
        command = ["python3", "flow/common/plot_layout.py", os.path.join(out, "partition.rects"), picture,
                   "--width", "240", "--voltages", map_csv, "--supply", str(SUPPLY), "--scale-pct", str(LIMIT_PCT)]
        if rail == "VSS":
            command.append("--ground")
        if subprocess.run(command, stdout=subprocess.DEVNULL).returncode != 0:
            fail(f"no picture for {inst.getName()} {rail}")
        print(f"Map {picture}: worst {total_pct.max():.3f}% at 1.25 times the virus power", flush=True)

print(f"FIGURE instance_drop_pct {worst:.3f}", flush=True)
for note in estimates:
    print(f"Estimate: {note}", flush=True)
if failures:
    fail(f"{failures} of {len(rows)} instance rails over {LIMIT_PCT}% at {SCALE} times the virus power")
print(f"PASS every instance rail within {LIMIT_PCT}% at {SCALE} times the virus power", flush=True)
