"""Compare two releases' slice abstracts: size, every pin block and the obstructions, in any pin order."""

import sys


def read_blocks(path):
    blocks = {}
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in ("PIN", "OBS") and current is None:
                current = " ".join(words[:2])
                lines = []
            elif current and words[0] == "END" and (current == "OBS" or words[1:2] == current.split()[1:2]):
                blocks[current] = tuple(lines)
                current = None
                continue
            if current:
                lines.append(" ".join(words))
            elif words[0] in ("SIZE", "CLASS", "ORIGIN", "FOREIGN"):
                blocks[words[0]] = tuple(words)
    return blocks


first, second = (read_blocks(path) for path in sys.argv[1:3])
if not first or not any(key.startswith("PIN ") for key in first) or "OBS" not in first:
    sys.exit(f"same_abstract: no pins or obstructions read from {sys.argv[1]}")
differ = sorted(key for key in set(first) | set(second) if first.get(key) != second.get(key))
pins = sum(1 for key in first if key.startswith("PIN "))
if differ:
    print(f"same_abstract: the abstracts differ in {len(differ)} blocks, first {', '.join(differ[:5])}")
    sys.exit(1)
print(f"same_abstract: the abstracts are the same: size, {pins} pins and the obstructions")
