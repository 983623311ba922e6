# Partition cells of a merged top GDS

import argparse
import hashlib
import re
import sys
import time

import klayout.db as db


class Tree:
    """Per-layer digests of cell trees, independent of cell names."""

    def __init__(self, path):
        self.path = path
        self.layout = db.Layout()
        self.layout.read(path)
        self.layers = {(info.layer, info.datatype): index
                       for index, info in zip(self.layout.layer_indexes(), self.layout.layer_infos())}
        self.memo = {}

    def digests(self, cell):
        # Hash, layer by layer, a cell's merged shapes and texts and its
        # placements of children that draw on that layer
        if cell.cell_index() in self.memo:
            return self.memo[cell.cell_index()]
        placements = {}
        for instance in cell.each_inst():
            array = instance.cell_inst
            shape = f" {array.a} {array.b} {array.na} {array.nb}" if array.is_regular_array() else ""
            placements.setdefault(instance.cell_index, []).append(f"{instance.cplx_trans}{shape}")
        children = {index: self.digests(self.layout.cell(index)) for index in placements}
        result = {}
        for layer, index in self.layers.items():
            parts = []
            shapes = cell.shapes(index)
            if not shapes.is_empty():
                parts += sorted(str(polygon) for polygon in db.Region(shapes).merged().each())
                parts += sorted({f"text {shape.text_string} {shape.text_trans}" for shape in shapes.each()
                                 if shape.is_text()})
            lines = []
            for child, transforms in placements.items():
                digest = children[child][layer]
                if digest is not None:
                    lines += [f"inst {digest} {transform}" for transform in transforms]
            parts += sorted(lines)
            result[layer] = hashlib.sha256("\n".join(parts).encode()).hexdigest() if parts else None
        self.memo[cell.cell_index()] = result
        return result


def layer_name(layer):
    return f"{layer[0]}/{layer[1]}"


def differing(ours, theirs):
    return sorted(layer for layer in set(ours) | set(theirs) if ours.get(layer) != theirs.get(layer))


def find_partition(tree, top, name):
    # Accept the partition's own name, or one that the merge prefixed or
    # suffixed, among the cells placed under the top
    pattern = re.compile(rf"^(.*[_$.])?{re.escape(name)}([$_.]\d+)?$")
    placed = {}
    for instance in top.each_inst():
        placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.cell_inst.size()
    names = sorted(cell for cell in placed if pattern.match(cell))
    return names, placed


def main():
    parser = argparse.ArgumentParser(description="Compare the partition cells of a merged top GDS with partition GDS files")
    parser.add_argument("--gds", required=True, help="merged top GDS")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--partition", nargs=3, action="append", required=True,
                        metavar=("NAME", "SAME_AS", "DIFFERS_FROM"),
                        help="partition cell, the GDS it must equal and the GDS it must differ from")
    arguments = parser.parse_args()

    start = time.time()
    print(f"gds_cells: reading {arguments.gds}", flush=True)
    merged = Tree(arguments.gds)
    top = merged.layout.cell(arguments.top)
    if top is None:
        print(f"FAIL: {arguments.gds} has no cell {arguments.top}")
        print("gds_cells: FAIL, the top cell is missing")
        return 1

    checks = 0
    failures = 0
    for name, same_path, other_path in arguments.partition:
        names, placed = find_partition(merged, top, name)
        checks += 2
        if len(names) != 1:
            print(f"FAIL: {name}: {len(names)} cells of that name are placed in {arguments.top}: {' '.join(names)}")
            failures += 2
            continue
        cell = merged.layout.cell(names[0])
        print(f"gds_cells: {name} is cell {names[0]}, placed {placed[names[0]]} times in {arguments.top}", flush=True)
        ours = merged.digests(cell)

        references = []
        for path in (same_path, other_path):
            print(f"gds_cells: reading {path}", flush=True)
            tree = Tree(path)
            reference = tree.layout.cell(name)
            if reference is None:
                print(f"FAIL: {path} has no cell {name}")
                references.append(None)
            else:
                references.append(tree.digests(reference))
        same, other = references

        if same is None or not any(same.values()):
            print(f"FAIL: {name} of {same_path} is missing or empty")
            failures += 1
        else:
            layers = differing(ours, same)
            filled = sum(1 for value in same.values() if value)
            if layers:
                print(f"FAIL: {name} differs from {same_path} in its cell tree on {len(layers)} layers: "
                      + " ".join(layer_name(layer) for layer in layers))
                failures += 1
            else:
                print(f"PASS: {name} equals {same_path} in its cell tree on all {filled} layers that hold shapes")

        if other is None:
            failures += 1
        else:
            layers = differing(ours, other)
            if layers:
                print(f"PASS: {name} differs from {other_path} in its cell tree on {len(layers)} layers: "
                      + " ".join(layer_name(layer) for layer in layers))
            else:
                print(f"FAIL: {name} equals {other_path} in its cell tree on every layer")
                failures += 1

    seconds = time.time() - start
    if failures:
        print(f"gds_cells: FAIL, {failures} of {checks} checks failed in {seconds:.0f} s")
        return 1
    print(f"gds_cells: PASS, {checks} checks on {len(arguments.partition)} partitions in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
