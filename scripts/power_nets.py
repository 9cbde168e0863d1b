"""Writes the driver and the loads of every signal net of a database, for scripts/power_groups.py.

Run with openroad -python: scripts/power_nets.py DATABASE OUTPUT.tsv
"""
import sys

import odb


def pin_name(iterm):
    return iterm.getInst().getName().replace("\\", "") + "/" + iterm.getMTerm().getName()


database_path, output_path = sys.argv[1:3]
database = odb.dbDatabase.create()
if odb.read_db(database, database_path) is None:
    sys.exit(f"power_nets: cannot read {database_path}")
block = database.getChip().getBlock()

nets = 0
with open(output_path, "w") as output:
    output.write("net\tdriver\tloads\n")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        drivers = []
        loads = []
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                drivers.append(pin_name(iterm))
            elif iterm.isInputSignal():
                loads.append(pin_name(iterm))
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                drivers.append("port/" + bterm.getName())
            else:
                loads.append("port/" + bterm.getName())

        # A net with two drivers would make the attribution ambiguous
        if len(drivers) > 1:
            sys.exit(f"power_nets: net {net.getName()} has {len(drivers)} drivers")
        output.write(f"{net.getName()}\t{drivers[0] if drivers else '-'}\t{' '.join(loads)}\n")
        nets += 1

if nets == 0:
    sys.exit("power_nets: no signal nets")
print(f"power_nets: {nets} nets from {database_path}")
