#!/usr/bin/env python3
# Compare two VCD traces before each rising clock edge

import argparse
import sys


def read_header(handle):
    names = {}
    widths = {}
    scope = []
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            name = ".".join(scope + [words[4]])
            if len(words) > 6 and words[5].startswith("["):
                name += words[5]
            names[name] = words[3]
            widths[name] = int(words[2])
        elif words[0] == "$enddefinitions":
            return names, widths
    sys.exit(f"compare_traces: FAIL, {handle.name} has no $enddefinitions")


def parse_change(line):
    if line[0] in "bBrR":
        value, code = line[1:].split()
        return code, value
    if line[0] not in "01xXzZ":
        raise ValueError(f"unreadable value change: {line.strip()}")
    return line[1:].strip(), line[0]


def edges(path, clock):
    """Yield the header, then (time, state) just before each rising edge; the state is live."""
    with open(path) as handle:
        names, widths = read_header(handle)
        if clock not in names:
            sys.exit(f"compare_traces: FAIL, {path} has no {clock}")
        clock_code = names[clock]
        yield names, widths
        state = {}
        pending = []
        time = 0
        for line in handle:
            if line[0] == "#":
                if (clock_code, "1") in pending and state.get(clock_code) != "1":
                    yield time, state
                state.update(pending)
                pending = []
                time = int(line[1:])
            elif line[0] not in "$\n ":
                pending.append(parse_change(line))
        if (clock_code, "1") in pending and state.get(clock_code) != "1":
            yield time, state


def extend(value, width):
    if value is None:
        return "x" * width
    if len(value) >= width:
        return value[-width:]
    fill = value[0] if value[0] in "xXzZ" else "0"
    return fill * (width - len(value)) + value


# Unknown bits of either trace match anything
def agree_known(width, first, second):
    if first and second and (first[0] in "rR" or second[0] in "rR"):
        return first == second
    return all(a == b or a not in "01" or b not in "01" for a, b in zip(extend(first, width), extend(second, width)))


def compare(args):
    first = edges(args.first, args.clock)
    second = edges(args.second, args.clock)
    names_first, widths_first = next(first)
    names_second, widths_second = next(second)
    common = sorted(set(names_first) & set(names_second))
    for path, names in ((args.first, names_first), (args.second, names_second)):
        print(f"compare_traces: {path}: {len(names)} signals, {len(set(names.values()))} codes")
    print(f"compare_traces: {len(common)} signals in both, {len(set(names_first) ^ set(names_second))} in one only")

    # pick the signals
    pairs = [(name, names_first[name], names_second[name], max(widths_first[name], widths_second[name]))
             for name in common
             if name.startswith(args.scope) and not any(part in name for part in args.exclude)]
    print(f"compare_traces: comparing {len(pairs)} signals under '{args.scope}'"
          + (", unknown bits matching anything" if args.known else ""))

    # walk both traces edge by edge
    compared = 0
    differing_edges = 0
    differing_signals = set()
    first_difference = None
    ended = ""
    while True:
        step_first = next(first, None)
        step_second = next(second, None)
        if step_first is None or step_second is None:
            if step_first is not None or step_second is not None:
                ended = args.first if step_first is None else args.second
            break
        (time, state_first), (time_second, state_second) = step_first, step_second
        if time != time_second:
            sys.exit(f"compare_traces: FAIL, edge {compared} is at {time} ps against {time_second} ps")
        rows = [(name, state_first.get(code_first), state_second.get(code_second))
                for name, code_first, code_second, width in pairs
                if state_first.get(code_first) != state_second.get(code_second)
                and not (args.known and agree_known(width, state_first.get(code_first), state_second.get(code_second)))]
        if rows:
            differing_edges += 1
            differing_signals.update(name for name, _, _ in rows)
            if first_difference is None:
                first_difference = (compared, time, rows)
        compared += 1
        if compared % 1000 == 0:
            print(f"compare_traces: {compared} edges, {differing_edges} with a difference")

    # report
    print(f"compare_traces: {compared} edges compared, {differing_edges} with a difference, "
          f"{len(differing_signals)} signals differing at some edge")
    if first_difference:
        index, time, rows = first_difference
        print(f"compare_traces: first difference before edge {index} at {time} ps, {len(rows)} signals:")
        for name, value_first, value_second in rows[:args.show]:
            print(f"  {name}: {value_first} against {value_second}")
    if ended:
        print(f"compare_traces: {ended} ended first, after {compared} edges")
    if first_difference or ended:
        print("compare_traces: DIFFER")
        return 1
    print("compare_traces: SAME")
    return 0


def base_name(full):
    if full.endswith("]") and ":" in full[full.rfind("["):]:
        return full[:full.rfind("[")]
    return full


def events(args):
    with open(args.trace) as handle:
        names, _ = read_header(handle)
        wanted = {}
        for name in args.names:
            matches = [full for full in names if base_name(full) == name or base_name(full).endswith("." + name)]
            if not matches:
                sys.exit(f"compare_traces: FAIL, {args.trace} has no signal {name}")
            for full in matches:
                if full not in wanted.setdefault(names[full], []):
                    wanted[names[full]].append(full)
        time = 0
        for line in handle:
            if line[0] == "#":
                time = int(line[1:])
                if time > args.end:
                    break
            elif line[0] not in "$\n " and time >= args.start:
                code, value = parse_change(line)
                if len(value) > 8 and set(value) <= {"0", "1"}:
                    value = f"{int(value, 2):x}"
                for full in wanted.get(code, []):
                    print(f"{time:8d} ps  {full} = {value}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare two VCD traces before each rising clock edge, "
                                     "or list the changes of some signals in one.")
    modes = parser.add_subparsers(dest="mode", required=True)
    both = modes.add_parser("compare", help="every signal of both traces just before each rising edge")
    both.add_argument("first")
    both.add_argument("second")
    both.add_argument("--clock", default="tallapoosa_sd_tb.clk")
    both.add_argument("--scope", default="", help="compare only the signals whose name starts with this")
    both.add_argument("--exclude", action="append", default=[], help="skip the signals whose name holds this")
    both.add_argument("--known", action="store_true", help="compare only the bits known in both traces")
    both.add_argument("--show", type=int, default=40, help="signals listed at the first difference")
    one = modes.add_parser("events", help="the changes of some signals between two times in picoseconds")
    one.add_argument("trace")
    one.add_argument("start", type=int)
    one.add_argument("end", type=int)
    one.add_argument("names", nargs="+", help="signal names, or their last parts")
    args = parser.parse_args()
    sys.exit(compare(args) if args.mode == "compare" else events(args))


if __name__ == "__main__":
    main()
