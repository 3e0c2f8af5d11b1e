import argparse
import sys

INPUTS = ["clk_core", "clk_lane", "rst_core_n", "rst_lane_n", "link_req_valid",
          "link_req_write", "link_req_addr", "link_req_wdata", "eye_ready"]
OUTPUTS = ["link_req_ready", "link_rsp_valid", "link_rsp_error", "link_rsp_rdata",
           "link_lane_reset", "eye_valid", "eye_phase", "eye_offset", "eye_count"]


def read_vcd(path):
    codes = {}
    scope = []
    values = {}
    steps = []
    time = None
    with open(path) as vcd:
        for line in vcd:
            line = line.strip()
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                if len(scope) == 1:
                    codes.setdefault(fields[3], []).append(fields[4])
            elif line.startswith("#"):
                if time is not None:
                    steps.append(dict(values))
                time = int(line[1:])
            elif line.startswith("b"):
                value, code = line[1:].split()
                for name in codes.get(code, []):
                    values[name] = int(value, 2) if set(value) <= set("01") else value
            elif line and line[0] in "01xz":
                for name in codes.get(line[1:], []):
                    values[name] = int(line[0]) if line[0] in "01" else line[0]
    if time is not None:
        steps.append(dict(values))
    # smtbmc writes every step twice, on the rising and the falling edge of its own clock
    return steps[::2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    args = parser.parse_args()

    steps = read_vcd(args.vcd)
    if not steps:
        sys.exit(f"port_trace: no steps in {args.vcd}")

    compared = sorted({name[5:] for name in steps[-1] if name.startswith("gold_")})
    differing = [name for name in compared
                 if steps[-1].get("gold_" + name) != steps[-1].get("gate_" + name)]
    if not differing:
        sys.exit(f"port_trace: no output differs at the last step of {args.vcd}")

    rows = [("in " + name, ["in_" + name]) for name in INPUTS]
    for name in OUTPUTS + [name for name in differing if name not in OUTPUTS]:
        rows.append((name + " gold", ["gold_" + name]))
        rows.append((name + " gate", ["gate_" + name]))

    rows = [(label, names) for label, names in rows
            if len({str(step.get(names[0], "?")) for step in steps}) > 1]

    width = max(len(label) for label, _ in rows)
    print("step".ljust(width) + "".join(f"{step:>5}" for step in range(len(steps))))
    for label, names in rows:
        cells = [step.get(names[0], "?") for step in steps]
        print(label.ljust(width) + "".join(f"{cell:>5}" for cell in cells))
    print("differs at the last step: " + ", ".join(differing))


if __name__ == "__main__":
    main()
