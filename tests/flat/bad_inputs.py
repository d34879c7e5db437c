"""Bad inputs for the flat timing and clock target scripts."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def statements(text):
    """Split a netlist into statements that join back to the same text."""
    return re.split(r"(?<=;)", text)


def instances(parts):
    """Yield (index, cell, name, {pin: net}) for each cell instance."""
    for index, part in enumerate(parts):
        match = INSTANCE.match(part)
        if not match or match.group(1) in {"module", "input", "output", "inout", "wire", "assign"}:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        yield index, match.group(1), match.group(2).strip(), pins


def strip_lane_spef(source, target, lane):
    """Drop every net section of the top's SPEF that reaches the lane."""
    text = Path(source).read_text()
    name = spef_name(text, lane)
    head, *sections = re.split(r"(?m)^(?=\*D_NET )", text)
    kept = [head]
    dropped = 0
    for section in sections:
        if re.search(rf"(?m)^\*I {re.escape(name)}:", section):
            dropped += 1
            continue
        kept.append(section)
    if dropped == 0:
        sys.exit(f"bad_inputs: no net of {lane} in {source}")
    Path(target).write_text("".join(kept))
    print(f"bad_inputs: {target} lacks the {dropped} nets that reach {lane}")


def strip_port_nets(source, target):
    """Drop every net section of the lane's SPEF that reaches one of its ports."""
    text = Path(source).read_text()
    head, *sections = re.split(r"(?m)^(?=\*D_NET )", text)
    kept = [head]
    dropped = 0
    for section in sections:
        if re.search(r"(?m)^\*P ", section):
            dropped += 1
            continue
        kept.append(section)
    if dropped == 0:
        sys.exit(f"bad_inputs: no port net in {source}")
    Path(target).write_text("".join(kept))
    print(f"bad_inputs: {target} lacks the {dropped} nets that reach a port")


def unlink_lane(source, target, lane):
    """Make one lane an instance of a module that no netlist defines."""
    text = Path(source).read_text()
    text, count = re.subn(rf"(?m)^(\s*)fh_lane(\s+{re.escape(lane)}\s*\()", r"\1fh_lane_missing\2", text)
    if count != 1:
        sys.exit(f"bad_inputs: no instance {lane} of fh_lane in {source}")
    Path(target).write_text(text)
    print(f"bad_inputs: {target} makes {lane} an instance of fh_lane_missing")


def spef_name(text, name):
    """Return the SPEF's own name of an instance, through its name map if it has one."""
    match = re.search(rf"(?m)^(\*\d+) {re.escape(name)}$", text.split("*PORTS")[0] if "*NAME_MAP" in text else "")
    return match.group(1) if match else name


def delay_region_clock(verilog_in, verilog_out, spef_in, spef_out, region, cell, count):
    """Put a chain of delay cells in front of the clock buffer of a region that drives the most flops."""
    parts = statements(Path(verilog_in).read_text())
    loads = {}
    outputs = {}
    found = list(instances(parts))
    for index, master, name, pins in found:
        outputs[index] = pins.get("Y")
        for pin, net in pins.items():
            if pin not in {"Y", "GCLK", "QN", "Q"}:
                loads.setdefault(net, []).append((index, master, name, pin))
    gate = next((pins["GCLK"] for _, master, name, pins in found
                 if name in {f"\\u_cg_{region}.u_icg", f"u_cg_{region}.u_icg"}), None)
    if gate is None:
        sys.exit(f"bad_inputs: no regional gate u_cg_{region} in {verilog_in}")
    nets = [gate]
    chosen = None
    while nets:
        net = nets.pop(0)
        for index, master, name, pin in loads.get(net, []):
            if not master.startswith(("BUF", "CLKBUF")) or pin != "A":
                continue
            output = outputs[index]
            sinks = [m for _, m, _, _ in loads.get(output, []) if m.startswith(("SDF", "DFF"))]
            if chosen is None or len(sinks) > chosen[4]:
                chosen = (index, master, name, net, len(sinks))
            nets.append(output)
    if chosen is None:
        sys.exit(f"bad_inputs: no clock buffer below u_cg_{region} in {verilog_in}")
    index, master, name, feed, flops = chosen

    # Rewire the netlist
    stages = [f"flat_selftest_delay_{step}" for step in range(count)]
    links = [f"flat_selftest_clock_{step}" for step in range(count)]
    parts[index] = re.sub(rf"\.A\(\s*{re.escape(feed)}\s*\)", f".A({links[-1]})", parts[index], count=1)
    added = []
    for step, stage in enumerate(stages):
        source = feed if step == 0 else links[step - 1]
        added.append(f"\n wire {links[step]};")
        added.append(f"\n {cell} {stage} (.A({source}),\n    .Y({links[step]}));")
    text = "".join(parts)
    tail = text.rindex("endmodule")
    Path(verilog_out).write_text(text[:tail] + "".join(added) + "\n" + text[tail:])

    # Move the buffer's pin on the feeding net to the first stage, and add the new nets
    spef = Path(spef_in).read_text()
    cap_unit = re.search(r"(?m)^\*C_UNIT\s+(\S+)\s+(\S+)", spef)
    res_unit = re.search(r"(?m)^\*R_UNIT\s+(\S+)\s+(\S+)", spef)
    cap = 0.5e-15 / (float(cap_unit.group(1)) * {"FF": 1e-15, "PF": 1e-12}[cap_unit.group(2).upper()])
    res = 10.0 / (float(res_unit.group(1)) * {"OHM": 1.0, "KOHM": 1e3}[res_unit.group(2).upper()])
    feed_name = spef_name(spef, feed)
    buffer_name = spef_name(spef, name)
    head, *sections = re.split(r"(?m)^(?=\*D_NET )", spef)
    moved = 0
    for number, section in enumerate(sections):
        if section.split()[1] == feed_name:
            section = re.sub(rf"(?m)^(\*I {re.escape(buffer_name)}:A \S+ \*D ){re.escape(master)}",
                             rf"\g<1>{cell}", section)
            sections[number], moved = re.subn(rf"{re.escape(buffer_name)}:A\b", f"{stages[0]}:A", section)
    if moved == 0:
        sys.exit(f"bad_inputs: no pin {name}:A on net {feed} in {spef_in}")
    for step, link in enumerate(links):
        sink = f"{stages[step + 1]}:A" if step + 1 < count else f"{buffer_name}:A"
        sink_cell = cell if step + 1 < count else master
        sections.append(
            f"*D_NET {link} {2 * cap:g}\n*CONN\n*I {stages[step]}:Y O *D {cell}\n*I {sink} I *D {sink_cell}\n"
            f"*CAP\n1 {stages[step]}:Y {cap:g}\n2 {sink} {cap:g}\n*RES\n1 {stages[step]}:Y {sink} {res:g}\n*END\n\n")
    if not sections[-1 - count].endswith("\n"):
        sections[-1 - count] += "\n"
    Path(spef_out).write_text(head + "".join(sections))
    print(f"bad_inputs: {verilog_out} and {spef_out} put {count} {cell} in front of {name} "
          f"({flops} flops of region {region})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for command in ("strip-lane-spef", "unlink-lane"):
        sub = commands.add_parser(command)
        sub.add_argument("source")
        sub.add_argument("target")
        sub.add_argument("lane")
    sub = commands.add_parser("strip-port-nets")
    sub.add_argument("source")
    sub.add_argument("target")
    sub = commands.add_parser("delay-region-clock")
    for name in ("verilog_in", "verilog_out", "spef_in", "spef_out", "region"):
        sub.add_argument(name)
    sub.add_argument("--cell", default="HB4xp67_ASAP7_75t_L")
    sub.add_argument("--count", type=int, default=6)
    arguments = parser.parse_args()
    if arguments.command == "strip-lane-spef":
        strip_lane_spef(arguments.source, arguments.target, arguments.lane)
    elif arguments.command == "strip-port-nets":
        strip_port_nets(arguments.source, arguments.target)
    elif arguments.command == "unlink-lane":
        unlink_lane(arguments.source, arguments.target, arguments.lane)
    else:
        delay_region_clock(arguments.verilog_in, arguments.verilog_out, arguments.spef_in, arguments.spef_out,
                           arguments.region, arguments.cell, arguments.count)


if __name__ == "__main__":
    main()
