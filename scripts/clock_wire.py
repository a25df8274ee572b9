"""Clock network wire length and cells of a routed database.

Traces every net from the clock ports through buffers, inverters and clock gates (from their
CLK pin) to the register and macro clock pins, sums the routed wire length of those nets and
counts the cells that pass the clock on, by master. A net without routed wire fails, since its
length would read as zero.

Run as: openroad -python -exit scripts/clock_wire.py DB PORT...
"""
import re
import sys

import odb

PASSES = re.compile(r"^(BUF|INV|ICG|HB)")


def main(db_file, ports):
    db = odb.read_db(odb.dbDatabase.create(), db_file)
    if db is None or db.getChip() is None:
        print(f"FAIL clock wire: {db_file} cannot be read")
        return 1
    block = db.getChip().getBlock()
    per_um = block.getDbUnitsPerMicron()
    queue = []
    for port in ports:
        bterm = block.findBTerm(port)
        if bterm is None or bterm.getNet() is None:
            print(f"FAIL clock wire: no net on port {port}")
            return 1
        queue.append(bterm.getNet())
    seen, nets, cells = set(), [], {}
    while queue:
        net = queue.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        nets.append(net)
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if not PASSES.match(master):
                continue
            if master.startswith("ICG") and iterm.getMTerm().getName() != "CLK":
                continue
            cells[master] = cells.get(master, 0) + 1
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    queue.append(out.getNet())
    total, unrouted = 0, []
    for net in nets:
        wire = net.getWire()
        if wire is None:
            unrouted.append(net.getName())
        else:
            total += wire.getLength()
    for master in sorted(cells):
        print(f"NOTE clock cells {master}: {cells[master]}")
    print(f"NOTE clock cells: {sum(cells.values())} on {len(nets)} nets")
    if unrouted:
        print(f"FAIL clock wire: {len(unrouted)} clock nets have no routed wire, first {unrouted[0]}")
        return 1
    print(f"CLOCK WIRE {total / per_um:.0f} um on {len(nets)} nets from {' '.join(ports)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2:]))
