import argparse
import re
import sys

UNITS_PS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}
FIGURES = ["busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns"]


def fail(text):
    print(f"power windows: {text}", file=sys.stderr)
    sys.exit(1)


# OpenSTA reads an escaped Verilog name with its brackets, dividers and
# escapes escaped, so a cell named u_ingress/_17_ in the netlist is found
# only as u_ingress\/_17_ below the trace's scope.
def sta_name(name):
    return re.sub(r"([\\\[\]/])", r"\\\1", name)


def read_figures(log):
    figures = {}
    with open(log) as text:
        for line in text:
            words = line.split()
            if len(words) == 3 and words[0] == "FIGURE" and words[1] in FIGURES:
                if words[1] in figures:
                    fail(f"{log} prints {words[1]} twice")
                try:
                    figures[words[1]] = float(words[2])
                except ValueError:
                    fail(f"unparsed line in {log}: {line.strip()}")
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{log} has no FIGURE line for {', '.join(missing)}")
    return figures


# Keeps the declarations below the design's scope, with cell scopes renamed
# for OpenSTA, and returns the header, the kept codes and the time unit.
def read_header(vcd, scope):
    header = []
    kept = set()
    stack = []
    unit_ps = None
    words = []
    for line in vcd:
        words += line.split()
        if not words or words[-1] != "$end":
            continue
        command = words[0]
        inside = stack[: len(scope)] == scope
        if command == "$scope":
            stack.append(words[2])
            if stack[: len(scope)] == scope:
                name = words[2] if len(stack) <= len(scope) else sta_name(words[2])
                header.append(f"$scope module {name} $end\n")
            elif stack == scope[: len(stack)]:
                header.append(f"$scope module {words[2]} $end\n")
        elif command == "$upscope":
            if stack == scope[: len(stack)] or inside:
                header.append("$upscope $end\n")
            stack.pop()
        elif command == "$var":
            if inside:
                kept.add(words[3])
                header.append(" ".join(words) + "\n")
        elif command == "$timescale":
            match = re.fullmatch(r"(1|10|100)\s*(fs|ps|ns|us)", " ".join(words[1:-1]))
            if not match:
                fail(f"unknown timescale {' '.join(words[1:-1])}")
            unit_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
            header.append(" ".join(words) + "\n")
        elif command == "$enddefinitions":
            header.append("$enddefinitions $end\n")
            break
        words = []
    else:
        fail("the trace ends inside its declarations")
    if unit_ps is None:
        fail("the trace has no timescale")
    if not kept:
        fail(f"the trace has no signal below {'/'.join(scope)}")
    return header, kept, unit_ps


def open_window(folder, name, header, start, values):
    out = open(f"{folder}/{name}.vcd", "w")
    out.writelines(header)
    out.write(f"#{start}\n$dumpvars\n")
    out.writelines(values.values())
    out.write("$end\n")
    return out


def main():
    parser = argparse.ArgumentParser(description="cut the busy and idle windows of the workload run out of its trace")
    parser.add_argument("vcd", help="trace of the whole run")
    parser.add_argument("log", help="log of the same run, with its FIGURE lines")
    parser.add_argument("scope", help="scope of the design in the trace, such as xbar_tb/dut")
    parser.add_argument("out", help="folder for busy.vcd and idle.vcd")
    args = parser.parse_args()

    figures = read_figures(args.log)
    windows = [("busy", figures["busy_start_ns"], figures["busy_end_ns"]),
               ("idle", figures["idle_start_ns"], figures["idle_end_ns"])]
    for name, start, end in windows:
        if end <= start:
            fail(f"the {name} window ends at {end} ns, before its start at {start} ns")
    if windows[1][1] < windows[0][2]:
        fail("the idle window starts before the busy window ends")

    with open(args.vcd) as vcd:
        header, kept, unit_ps = read_header(vcd, args.scope.split("/"))
        bounds = [(name, round(start * 1000 / unit_ps), round(end * 1000 / unit_ps)) for name, start, end in windows]
        changes = {name: 0 for name, _, _ in bounds}
        values = {}
        index = 0
        name, start, end = bounds[index]
        out = None
        time = 0

        # Changes up to a window's start give its first values; changes
        # after the start and up to its end are copied with their times.
        for line in vcd:
            first = line[0]
            if first == "#":
                time = int(line[1:])
                if out is None and time > start:
                    out = open_window(args.out, name, header, start, values)
                while out is not None and time > end:
                    out.write(f"#{end}\n")
                    out.close()
                    out = None
                    index += 1
                    if index == len(bounds):
                        break
                    name, start, end = bounds[index]
                    if time > start:
                        out = open_window(args.out, name, header, start, values)
                if index == len(bounds):
                    break
                if out is not None:
                    out.write(line)
                continue
            if first == "$" or first == "\n":
                continue
            if first in "bBrR":
                words = line.split()
                if len(words) != 2:
                    fail(f"unparsed line in the trace: {line.strip()}")
                code = words[1]
            elif first in "01xXzZ":
                code = line[1:].rstrip("\n")
            else:
                fail(f"unparsed line in the trace: {line.strip()}")
            if code not in kept:
                continue
            if not line.endswith("\n"):
                line += "\n"
            values[code] = line
            if out is not None:
                out.write(line)
                changes[name] += 1
        if index < len(bounds):
            fail(f"the trace ends at {time * unit_ps / 1000:.1f} ns, before the {bounds[index][0]} window ends")

    for name, start, end in bounds:
        print(f"{name} window {start * unit_ps / 1000:.1f} to {end * unit_ps / 1000:.1f} ns: "
              f"{changes[name]} changes on {len(kept)} signals")


if __name__ == "__main__":
    main()
