# ============================================================================
# scan_chains.py  Scan chains traced through a hand-off netlist
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
OUTPUTS = {"Q", "QN", "Y", "CON", "SN"}
PASSING = re.compile(r"^(BUF|INV|HB|AND|OR)")


def read_netlist(path, top):
    text = open(path).read()
    start = text.index(f"module {top} ")
    body = text[start:text.index("endmodule", start)]
    drivers, inputs, masters = {}, {}, {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        masters[name] = master
        inputs[name] = {}
        for pin, net in CONNECTION.findall(pins):
            for bit_pin, bit_net in bits(pin, net.strip()):
                if bit_pin in OUTPUTS or bit_pin.startswith("scan_out"):
                    drivers[bit_net] = (name, bit_pin)
                else:
                    inputs[name][bit_pin] = bit_net
    return drivers, inputs, masters


# A bus pin of a block is joined to a concatenation, most significant bit
# first.
def bits(pin, net):
    if not net.startswith("{"):
        return [(pin, net)]
    nets = [part.strip() for part in net.strip("{}").split(",")]
    return [(f"{pin}[{len(nets) - 1 - index}]", part) for index, part in enumerate(nets)]


# Nets of the scan_mode port and its buffers, which gate each chain's end
def mode_nets(drivers, inputs, masters):
    nets = {"scan_mode"}
    grown = True
    while grown:
        grown = False
        for net, (name, pin) in drivers.items():
            if net not in nets and PASSING.match(masters[name]) and set(inputs[name].values()) & nets \
                    and len(inputs[name]) == 1:
                nets.add(net)
                grown = True
    return nets


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Each net has one driver, so a chain is traced back from its scan_out port
# to its scan_in port: from a flop to the net on its SI pin, from a block's
# scan_out pin to its scan_in pin, and through buffers, inverters and the
# scan_mode gate.
def trace(chain, drivers, inputs, masters, gating):
    net, flops, path = f"scan_out[{chain}]", 0, []
    for _ in range(1000000):
        if net == f"scan_in[{chain}]":
            return flops, list(reversed(path)), "scan_in"
        if net not in drivers:
            return flops, path, f"stopped at undriven net {net}"
        name, pin = drivers[net]
        pins = inputs[name]
        if "SI" in pins:
            flops += 1
            net = pins["SI"]
        elif pin.startswith("scan_out"):
            path.append(f"{name}/{pin}")
            net = pins.get(pin.replace("scan_out", "scan_in"))
        elif PASSING.match(masters[name]):
            chained = [value for value in pins.values() if value not in gating]
            if len(chained) != 1:
                return flops, path, f"stopped at {name} ({masters[name]})"
            net = chained[0]
        else:
            return flops, path, f"stopped at {name} ({masters[name]})"
    return flops, path, "did not end"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    args = parser.parse_args()

    drivers, inputs, masters = read_netlist(args.netlist, args.top)
    gating = mode_nets(drivers, inputs, masters)
    failed = 0
    print("chain  flops  through  end")
    for chain in range(args.chains):
        flops, path, end = trace(chain, drivers, inputs, masters, gating)
        failed += end != "scan_in"
        print(f"chain  {chain}  {flops}  {' '.join(path) or 'none'}  {end}")
    print(f"{'FAIL' if failed else 'PASS'}  {args.top}: {args.chains - failed} of {args.chains} chains traced from scan_in to scan_out")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
