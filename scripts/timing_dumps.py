"""Reader of the figures that scripts/timing_dump.tcl writes, one file per mode and corner."""
import collections

Dump = collections.namedtuple("Dump", "path mode corner slew_limit latency tx rx slew")


def number(text):
    return None if text == "none" else float(text)


def read(path):
    mode = corner = None
    slew_limit = None
    latency = collections.defaultdict(list)
    tx = collections.defaultdict(lambda: collections.defaultdict(list))
    rx = collections.defaultdict(lambda: collections.defaultdict(dict))
    slew = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            kind = words[0]
            if kind == "mode":
                mode = words[1]
            elif kind == "corner":
                corner = words[1]
            elif kind == "slew_limit":
                slew_limit = number(words[1])
            elif kind == "latency":
                clock, pin, sink, early, late = words[1:6]
                latency[clock].append((pin, sink, number(early), number(late)))
            elif kind == "tx":
                lane, port, edge, early, late = words[1:6]
                tx[int(lane)][port].append((edge, number(early), number(late)))
            elif kind == "rx":
                lane, port = int(words[1]), words[2]
                if words[3] == "none":
                    rx[lane][port]["none"] = True
                elif words[3] == "data":
                    rx[lane][port].setdefault("data", []).append((words[4], number(words[5]), number(words[6])))
                elif words[3] == "clock":
                    rx[lane][port]["clock"] = (number(words[5]), number(words[6]))
            elif kind == "slew":
                slew[words[1]] = (number(words[2]), number(words[3]))
    if mode is None or corner is None:
        raise ValueError(f"{path} names no mode or corner")
    return Dump(path, mode, corner, slew_limit, latency, tx, rx, slew)


def middle(early, late):
    """Arrivals are read midway between early and late, as sign-off reads a mean clock arrival."""
    if early is None or late is None:
        return None
    return (early + late) / 2
