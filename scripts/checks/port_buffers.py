"""Every switching pin of a level meets a buffer: at the top, its own or the one behind a partition's pin."""
import argparse
import re
import sys

BUFFER = re.compile(r"^(BUF|HB|INV)")
TIE = re.compile(r"^TIE")
SUPPLY = ("POWER", "GROUND")
# open databases
DATABASES = []


def load_block(odb_path):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, str(odb_path))
    DATABASES.append(database)
    return database.getChip().getBlock()


def buffered(net, direction):
    """'buffer', 'constant' or the first cell that the pin meets instead, from the net's cells."""
    if direction == "OUTPUT":
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return f"{len(drivers)} drivers"
        name = drivers[0].getInst().getMaster().getName()
        if TIE.match(name):
            return "constant"
        return "buffer" if BUFFER.match(name) else drivers[0].getInst().getName()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if not loads:
        return "no load"
    for iterm in loads:
        if not BUFFER.match(iterm.getInst().getMaster().getName()):
            return iterm.getInst().getName()
    return "buffer"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--partition-odb", help="the hardened partition, for pins that run straight into it")
    args = parser.parse_args()

    block = load_block(args.odb)
    partition = load_block(args.partition_odb) if args.partition_odb else None
    counts = {"top": 0, "partition": 0, "constant": 0, "unread": 0}
    misses = []
    for bterm in block.getBTerms():
        net = bterm.getNet()
        if net is None or net.getSigType() in SUPPLY:
            continue
        direction = bterm.getIoType()
        found = buffered(net, direction)
        if found in ("buffer", "constant", "no load"):
            counts[{"buffer": "top", "constant": "constant", "no load": "unread"}[found]] += 1
            continue
        pins = [iterm for iterm in net.getITerms() if iterm.getInst().getMaster().isBlock()]
        if partition is None or not pins or len(pins) != len(net.getITerms()):
            misses.append(f"{bterm.getName()} meets {found}")
            continue
        inner = partition.findBTerm(pins[0].getMTerm().getName())
        found = buffered(inner.getNet(), direction) if inner is not None and inner.getNet() else "no pin"
        if found == "buffer":
            counts["partition"] += 1
        else:
            misses.append(f"{bterm.getName()} meets {pins[0].getMTerm().getName()} of the partition, then {found}")

    summary = (f"{counts['top']} pins buffered at this level, {counts['partition']} inside a partition, "
               f"{counts['constant']} constant outputs, {counts['unread']} unread inputs")
    if misses:
        print(f"FAIL port buffers {block.getName()}: {len(misses)} pins without a buffer, {summary}")
        for miss in misses[:20]:
            print(f"  {miss}")
        return 1
    print(f"PASS port buffers {block.getName()}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
