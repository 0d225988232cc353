"""usage: clock_delay_chain.py NETLIST SPEF OUT_NETLIST OUT_SPEF [INSTANCE/PIN]"""

import re
import sys

CELL = "sky130_fd_sc_hd__clkdlybuf4s50_1"
STAGES = 8


def splice_netlist(text, instance, pin):
    header = re.search(r"^\s*\S+\s+\\?" + re.escape(instance) + r"\s*\(", text, re.M)
    if not header:
        sys.exit(f"no instance {instance} in the netlist")
    end = text.index(");", header.end())
    connection = re.compile(r"\." + re.escape(pin) + r"\((\\\S+ |[^\s()]+)\s*\)")
    found = connection.search(text, header.end(), end)
    if not found:
        sys.exit(f"{instance} has no connection on {pin}")
    clock_net = found.group(1)
    text = text[:found.start(1)] + f"clock_delay_net{STAGES}" + text[found.end(1):]

    lines = [f"  wire clock_delay_net{stage};" for stage in range(1, STAGES + 1)]
    source = clock_net
    for stage in range(STAGES):
        lines.append(f"  {CELL} clock_delay{stage} (.A({source}), .X(clock_delay_net{stage + 1}));")
        source = f"clock_delay_net{stage + 1}"
    tail = text.rindex("endmodule")
    return text[:tail] + "\n".join(lines) + "\n" + text[tail:]


# The clock net that fed the pin feeds the chain instead, and the chain's
# own nets are added, so that every loaded net keeps its parasitics.
def splice_parasitics(text, instance, pin):
    names = {}
    mapping = re.search(r"^\*NAME_MAP\s*$(.*?)^\*(PORTS|D_NET|POWER_NETS|GROUND_NETS)", text, re.M | re.S)
    if mapping:
        for line in mapping.group(1).splitlines():
            fields = line.split()
            if len(fields) == 2:
                names[fields[0]] = fields[1]
    delimiter = re.search(r"^\*DELIMITER\s+(\S)", text, re.M).group(1)

    def plain(token):
        owner, _, port = token.rpartition(delimiter)
        return names.get(owner, owner).replace("\\", "") + delimiter + port

    target = instance + delimiter + pin
    for block in re.finditer(r"^\*D_NET .*?^\*END\s*$", text, re.M | re.S):
        tokens = re.findall(r"^\*I\s+(\S+)\s+I\b", block.group(0), re.M)
        token = next((token for token in tokens if plain(token) == target), None)
        if token:
            break
    else:
        sys.exit(f"no net in the parasitics loads {target}")

    chain_input = f"clock_delay0{delimiter}A"
    fed = re.sub(r"(?<!\S)" + re.escape(token) + r"(?=[\s:]|$)", chain_input, block.group(0), flags=re.M)
    fed = re.sub(r"^(\*I\s+" + re.escape(chain_input) + r"\s+I)\b.*$", r"\1", fed, flags=re.M)

    added = []
    for stage in range(1, STAGES + 1):
        driver = f"clock_delay{stage - 1}{delimiter}X"
        load = token if stage == STAGES else f"clock_delay{stage}{delimiter}A"
        added.append(
            f"*D_NET clock_delay_net{stage} 0.002\n*CONN\n*I {driver} O\n*I {load} I\n"
            f"*CAP\n1 {driver} 0.001\n2 {load} 0.001\n*RES\n1 {driver} {load} 0.01\n*END\n")
    return text[:block.start()] + fed + text[block.end():].rstrip("\n") + "\n\n" + "\n".join(added)


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    netlist, parasitics, out_netlist, out_parasitics = sys.argv[1:5]
    target = sys.argv[5] if len(sys.argv) == 6 else "u_qmem0.u_a/u_macro/clk0"
    instance, _, pin = target.rpartition("/")
    with open(netlist) as source:
        text = splice_netlist(source.read(), instance, pin)
    with open(out_netlist, "w") as out:
        out.write(text)
    with open(parasitics) as source:
        text = splice_parasitics(source.read(), instance, pin)
    with open(out_parasitics, "w") as out:
        out.write(text)
    print(f"{STAGES} cells of {CELL} spliced into {target}")


if __name__ == "__main__":
    main()
