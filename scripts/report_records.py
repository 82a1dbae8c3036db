import re


class ReportError(Exception):
    pass


# RECORD FIELDS
# The record files are written by flow/reports/timing.tcl and area.tcl. Every
# line has a kind and a fixed number of fields, and the file ends with "end".
FIELDS = {
    "layout": 1,
    "corner": 1,
    "mode": 1,
    "parasitics": 1,
    "unannotated": 2,
    "clock_path_limit": 2,
    "crossing": 8,
    "gray_register": 2,
    "tree": 4,
    "sink": 5,
    "clock_as_data": 3,
    "scan_enable": 7,
    "die": None,
    "core": None,
    "master": 4,
}

SINGLE = ("layout", "corner", "mode", "parasitics", "unannotated", "die", "core")


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None


def read_records(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}") from None
    records = {kind: [] for kind in FIELDS}
    ended = False
    for index, line in enumerate(lines, 1):
        where = f"{path}:{index}"
        if ended:
            raise ReportError(f"{where}: text after the end line")
        tokens = line.split()
        if tokens == ["end"]:
            ended = True
            continue
        if not tokens or tokens[0] not in FIELDS:
            raise ReportError(f"{where}: unknown record '{line[:60]}'")
        kind, fields = tokens[0], tokens[1:]
        expected = FIELDS[kind]
        if expected is not None and len(fields) != expected:
            raise ReportError(f"{where}: {kind} has {len(fields)} fields, not {expected}")
        records[kind].append(fields)
    if not ended:
        raise ReportError(f"{path}: no end line, the session stopped early")
    for kind in SINGLE:
        if len(records[kind]) > 1:
            raise ReportError(f"{path}: {len(records[kind])} {kind} lines")
    return records


def single(records, kind, path):
    if len(records[kind]) != 1:
        raise ReportError(f"{path}: no {kind} line")
    return records[kind][0]


def session(path, mode=None, corner=None):
    records = read_records(path)
    header = {kind: single(records, kind, path)[0] for kind in ("layout", "corner", "mode", "parasitics")}
    if mode and header["mode"] != mode:
        raise ReportError(f"{path}: mode {header['mode']}, expected {mode}")
    if corner and header["corner"] != corner:
        raise ReportError(f"{path}: corner {header['corner']}, expected {corner}")
    count, first = single(records, "unannotated", path)
    if not count.isdigit():
        raise ReportError(f"{path}: unannotated count '{count}'")
    header["unannotated"] = int(count)
    # Extracted parasitics must cover every loaded net.
    if header["parasitics"] != "estimate" and header["unannotated"]:
        raise ReportError(f"{path}: {count} loaded nets have no parasitics, the first driven by {first}")
    return header, records


def sessions(paths, modes, corners):
    # One file for every mode and corner, named MODE_CORNER.txt.
    found = {}
    for path in paths:
        match = re.search(r"(\w+)_(SS|TT|FF)\.txt$", path)
        if not match:
            raise ReportError(f"{path}: not a MODE_CORNER.txt record file")
        found[(match.group(1), match.group(2))] = path
    result = {}
    for mode in modes:
        for corner in corners:
            if (mode, corner) not in found:
                raise ReportError(f"no record file for mode {mode} at corner {corner}")
            result[(mode, corner)] = session(found[(mode, corner)], mode, corner)
    layouts = {header["layout"] for header, _ in result.values()}
    if len(layouts) != 1:
        raise ReportError(f"the sessions read different layouts: {sorted(layouts)}")
    return result


def parasitics_note(header):
    if header["parasitics"] == "estimate":
        return ("Parasitics are estimated from placement, because the layout is not routed. "
                "The figures are estimates and change once the design is routed and extracted.")
    return f"Parasitics are read from {header['parasitics']}, and cover every loaded net."


# RST TABLES
def table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def title(text, underline="="):
    return f"{text}\n{underline * len(text)}"


def ps(value):
    return "-" if value is None else f"{value:.1f}"
