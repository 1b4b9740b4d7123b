import collections
import re

# Spare kinds and their cells, as the spare cell names give them
KIND_MASTERS = {"sdfrbpq": "sg13g2_sdfrbpq_1", "a22oi": "sg13g2_a22oi_1", "inv": "sg13g2_inv_1",
                "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "o21ai": "sg13g2_o21ai_1",
                "nand3": "sg13g2_nand3_1", "nand4": "sg13g2_nand4_1", "nor4": "sg13g2_nor4_1",
                "a21oi": "sg13g2_a21oi_1", "buf4": "sg13g2_buf_4"}
SPARE_CLUSTERS = 12
SPARE_FLOPS_PER_CLUSTER = 2
HEADER = ["spare", "kind", "function", "x", "y"]
SPARE_NAME = re.compile(r"spare_([a-z0-9]+)_([a-z0-9]+)_\d+")

SpareUsed = collections.namedtuple("SpareUsed", "spare kind master cluster function x y")


class SpareListError(ValueError):
    pass


def read_spares_used(path):
    """Spares taken into use, from the edit step's tab-separated list."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        raise SpareListError(f"{path}: the first line is not the header {' '.join(HEADER)}")
    spares = []
    seen = set()
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        match = SPARE_NAME.fullmatch(fields[0]) if len(fields) == len(HEADER) else None
        try:
            x, y = float(fields[3]), float(fields[4])
        except (IndexError, ValueError):
            match = None
        if not match or match.group(2) != fields[1] or fields[1] not in KIND_MASTERS:
            raise SpareListError(f"{path}:{number}: unreadable line: {line}")
        if fields[0] in seen:
            raise SpareListError(f"{path}:{number}: {fields[0]} is listed twice")
        seen.add(fields[0])
        spares.append(SpareUsed(fields[0], fields[1], KIND_MASTERS[fields[1]], match.group(1), fields[2], x, y))
    return spares
