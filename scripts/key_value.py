"""Reader of the own checks' key=value files (figures and misses)."""


def read_pairs(path):
    """Return (line number, key, value) for each line of a key=value file, skipping empty lines.

    Raises ValueError, naming the line, for a line that is not key=value.
    """
    pairs = []
    with open(path, encoding="utf-8") as stream:
        for number, line in enumerate(stream, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            key, sign, value = line.partition("=")
            if not sign or not key:
                raise ValueError(f"line {number} of {path} is not key=value: {line}")
            pairs.append((number, key, value))
    return pairs
