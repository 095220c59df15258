"""SAIF to pin activity"""

import re

TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
HEADER = re.compile(r"\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\b.*")
TIMESCALE = re.compile(r"\(TIMESCALE\s+([0-9.]+)\s*([a-z]+)\s*\)$")
DURATION = re.compile(r"\(DURATION\s+([0-9.]+)\s*\)$")
INSTANCE = re.compile(r"\(INSTANCE\s+(\S+)$")
SIGNAL = re.compile(r"\((\S+)((?:\s*\([A-Z][A-Z0-9]\s+[0-9]+\))+)\s*\)$")
STATE = re.compile(r"\(([A-Z][A-Z0-9])\s+([0-9]+)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def activities(saif_path, scope, window_from_ns, out_path):
    """Write one line a signal below scope: instance path, name, toggles a second, duty

    The SAIF writer opens its file at the window start but counts time from
    zero, so the duration is taken from that start. Returns the window in ns
    and the number of lines written.
    """
    scope_parts = scope.split("/")
    unit = None
    window = None
    path = []
    blocks = []
    written = 0
    with open(saif_path) as saif, open(out_path, "w") as out:
        for number, raw in enumerate(saif, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            if line == ")":
                if not blocks:
                    raise ValueError(f"{saif_path}:{number}: unbalanced )")
                if blocks.pop() == "INSTANCE":
                    path.pop()
                continue
            if line in ("(NET", "(PORT"):
                blocks.append("NET")
                continue
            match = INSTANCE.match(line)
            if match:
                path.append(unescape(match.group(1)))
                blocks.append("INSTANCE")
                continue
            match = SIGNAL.match(line)
            if match and blocks and blocks[-1] == "NET":
                if window is None:
                    raise ValueError(f"{saif_path}: a signal comes before TIMESCALE and DURATION")
                if path[:len(scope_parts)] != scope_parts or len(path) == len(scope_parts):
                    continue
                states = {key: int(value) for key, value in STATE.findall(match.group(2))}
                density = states.get("TC", 0) / (window * unit)
                duty = min(1.0, states.get("T1", 0) / window)
                instance = "/".join(path[len(scope_parts):])
                out.write(f"{instance}\t{unescape(match.group(1))}\t{density:.6g}\t{duty:.6g}\n")
                written += 1
                continue
            match = TIMESCALE.match(line)
            if match:
                unit = float(match.group(1)) * TIME_UNITS[match.group(2)]
                continue
            match = DURATION.match(line)
            if match:
                if unit is None:
                    raise ValueError(f"{saif_path}: DURATION comes before TIMESCALE")
                window = float(match.group(1)) - window_from_ns * 1e-9 / unit
                if window <= 0:
                    raise ValueError(f"{saif_path} ends before the window start")
                continue
            match = HEADER.match(line)
            if match:
                if match.group(1) == "SAIFILE":
                    blocks.append("SAIFILE")
                continue
            raise ValueError(f"{saif_path}:{number}: unparsed line: {line[:120]}")
    if blocks:
        raise ValueError(f"{saif_path} is cut off inside {blocks[-1]}")
    if window is None:
        raise ValueError(f"{saif_path} has no DURATION")
    return window * unit * 1e9, written
