import re


class TableError(Exception):
    pass


def read_table(path, section, underline=r"[-~^=]{3,}"):
    # header cells, and each non-blank row as its line and its cells
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise TableError(f"cannot read {path}: {error}")
    start = next((i for i in range(len(lines) - 1) if lines[i].strip() == section
                  and re.fullmatch(underline, lines[i + 1].strip())), None)
    if start is None:
        raise TableError(f"no {section} section in {path}")
    borders = [i for i in range(start, len(lines)) if re.fullmatch(r"=+( +=+)+", lines[i].strip())][:3]
    if len(borders) < 3:
        raise TableError(f"no complete table in the {section} section of {path}")
    spans = [m.span() for m in re.finditer(r"=+", lines[borders[0]])]

    def cells_of(line):
        return [line[a:(b if k < len(spans) - 1 else None)].strip() for k, (a, b) in enumerate(spans)]

    rows = [(line, cells_of(line)) for line in lines[borders[1] + 1:borders[2]] if line.strip()]
    return cells_of(lines[borders[0] + 1]), rows
