# ============================================================================
# generate.py  Small two-level netlists and SPEF with planted faults
# ============================================================================

import pathlib
import sys

FLOP   = "DFFHQNx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
LEAF   = "BUFx4_ASAP7_75t_R"
BITS   = 32
LANES  = 2
PAIRS  = 4

# Planted in the partition's parasitics, so every copy carries them in its
# local lane 0: a 500 fF net ahead of the launch flops fails setup, and a
# 40 kohm branch to one capture flop spreads the capture clock. The slow net
# also feeds a lane 1 flop, so the crossing bound fails on rxclk_1 while
# that clock's own paths pass.
HEAVY_NET_FF     = 500.0
SLOW_BRANCH_KOHM = 40.0

# A second top SPEF gives the top's rxclk_5 net a slow branch to its
# partition pin, standing for a top buffer stage. Lane 5 must then fail its
# insertion from the port while lanes 1, 3 and 7, which share its partition
# wiring, pass.
SLOW_PORT_NET    = "rxclk_5"
SLOW_PORT_KOHM   = 10.0


def bus(name, width=BITS):
    return [f"{name}[{bit}]" for bit in range(width)]


def partition_ports():
    ports = [("core_clk", "I")]
    for lane in range(LANES):
        ports.append((f"rxclk_{lane}", "I"))
        ports += [(pin, "I") for pin in bus(f"rx_data_{lane}")]
        ports += [(pin, "O") for pin in bus(f"tx_data_{lane}")]
        ports.append((f"txclk_{lane}", "O"))
    return ports


# ----------------------------------------------------------------------------
# Partition
# ----------------------------------------------------------------------------

def partition():
    """Instances as (name, master, {pin: net})."""
    cells = []
    for lane in range(LANES):
        capture = f"u_rx_lane{lane}/u_capture"
        launch = f"u_tx_lane{lane}/u_launch"
        for bit in range(BITS):
            cells.append((f"{capture}/flop_{bit}", FLOP,
                          {"D": f"rx_data_{lane}[{bit}]", "CLK": f"rxclk_{lane}",
                           "QN": f"captured_{lane}[{bit}]"}))
            cells.append((f"{launch}/flop_{bit}", FLOP,
                          {"D": f"launch_d_{lane}", "CLK": f"core_leaf_{lane}",
                           "QN": f"tx_data_{lane}[{bit}]"}))
        cells.append((f"{launch}/leaf", LEAF,
                      {"A": "core_clk", "Y": f"core_leaf_{lane}"}))
        cells.append((f"{launch}/source", FLOP,
                      {"D": f"source_q_{lane}", "CLK": f"core_leaf_{lane}", "QN": f"source_q_{lane}"}))
        cells.append((f"{launch}/driver", BUFFER,
                      {"A": f"source_q_{lane}", "Y": f"launch_d_{lane}"}))
        cells.append((f"{launch}/clock_delay", BUFFER,
                      {"A": f"core_leaf_{lane}", "Y": f"clock_mid_{lane}"}))
        cells.append((f"{launch}/clock_out", BUFFER,
                      {"A": f"clock_mid_{lane}", "Y": f"txclk_{lane}"}))
    cells.append(("u_rx_lane1/u_sync/flop", FLOP,
                  {"D": "launch_d_0", "CLK": "rxclk_1", "QN": "synced"}))
    return cells


def write_partition_verilog(cells, path):
    ports = partition_ports()
    lines = ["module lane_pair (" + ",\n    ".join(
        sorted({name.split("[")[0] for name, _ in ports})) + ");"]
    for lane in range(LANES):
        lines += [f"  input rxclk_{lane};", f"  input [{BITS - 1}:0] rx_data_{lane};",
                  f"  output [{BITS - 1}:0] tx_data_{lane};", f"  output txclk_{lane};"]
    lines += ["  input core_clk;", "  wire synced;"]
    for lane in range(LANES):
        lines += [f"  wire [{BITS - 1}:0] captured_{lane};",
                  f"  wire launch_d_{lane};", f"  wire source_q_{lane};",
                  f"  wire core_leaf_{lane};", f"  wire clock_mid_{lane};"]
    for name, master, pins in cells:
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f"  {master} \\{name}  ({connections});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

def top_connections(pair):
    """Partition pin to top net for one copy."""
    pins = {"core_clk": "core_clk"}
    for local in range(LANES):
        lane = 2 * pair + local
        pins[f"rxclk_{local}"] = f"rxclk_{lane}"
        pins[f"txclk_{local}"] = f"txclk_{lane}"
        for bit in range(BITS):
            pins[f"rx_data_{local}[{bit}]"] = f"rx_data_{lane}[{bit}]"
            pins[f"tx_data_{local}[{bit}]"] = f"tx_data_{lane}[{bit}]"
    return pins


def write_top_verilog(path):
    names = ["core_clk"]
    lines = []
    for lane in range(LANES * PAIRS):
        names += [f"rxclk_{lane}", f"rx_data_{lane}", f"tx_data_{lane}", f"txclk_{lane}"]
        lines += [f"  input rxclk_{lane};", f"  input [{BITS - 1}:0] rx_data_{lane};",
                  f"  output [{BITS - 1}:0] tx_data_{lane};", f"  output txclk_{lane};"]
    lines.append("  input core_clk;")
    for pair in range(PAIRS):
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in top_connections(pair).items())
        lines.append(f"  lane_pair u_pair{pair} ({connections});")
    text = "module murmanite_dll (" + ",\n    ".join(names) + ");\n" + "\n".join(lines) + "\nendmodule\n"
    path.write_text(text)


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DATE "generated"
*VENDOR "Murmanite-DLL"
*PROGRAM "generate.py"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
{ports}
"""


def star_net(name, driver, loads, centre_cap=1.0, resistance=0.05, slow_load=None,
             slow_kohm=SLOW_BRANCH_KOHM):
    """One D_NET with a centre node and a branch of 1 fF to every pin."""
    pins = [driver] + loads
    lines = [f"*D_NET {name} {centre_cap + len(pins):.3f}", "*CONN"]
    for pin, direction in pins:
        lines.append(f"*{'P' if ':' not in pin else 'I'} {pin} {direction}")
    lines.append("*CAP")
    lines.append(f"1 {name}:0 {centre_cap:.3f}")
    for index, (pin, _) in enumerate(pins, start=2):
        lines.append(f"{index} {pin} 1.000")
    lines.append("*RES")
    for index, (pin, _) in enumerate(pins, start=1):
        branch = slow_kohm if pin == slow_load else resistance
        lines.append(f"{index} {name}:0 {pin} {branch}")
    lines.append("*END\n")
    return "\n".join(lines)


def write_partition_spef(cells, path):
    drivers, loads = {}, {}
    ports = partition_ports()
    for port, direction in ports:
        if direction == "I":
            drivers[port] = (port, "I")
        else:
            loads.setdefault(port, []).append((port, "O"))
    for name, master, pins in cells:
        for pin, net in pins.items():
            if pin in ("QN", "Y"):
                drivers[net] = (f"{name}:{pin}", "O")
            else:
                loads.setdefault(net, []).append((f"{name}:{pin}", "I"))
    text = HEADER.format(design="lane_pair", ports="\n".join(f"{p} {d}" for p, d in ports))
    for net, driver in drivers.items():
        cap = HEAVY_NET_FF if net == "launch_d_0" else 1.0
        slow = "u_rx_lane0/u_capture/flop_31:CLK" if net == "rxclk_0" else None
        text += "\n" + star_net(net, driver, loads.get(net, []), centre_cap=cap, slow_load=slow)
    path.write_text(text)


def write_top_spef(path, slow_net=None):
    ports = [("core_clk", "I")]
    for lane in range(LANES * PAIRS):
        ports += [(f"rxclk_{lane}", "I"), (f"txclk_{lane}", "O")]
        ports += [(pin, "I") for pin in bus(f"rx_data_{lane}")]
        ports += [(pin, "O") for pin in bus(f"tx_data_{lane}")]
    text = HEADER.format(design="murmanite_dll", ports="\n".join(f"{p} {d}" for p, d in ports))
    nets = {}
    for pair in range(PAIRS):
        for pin, net in top_connections(pair).items():
            nets.setdefault(net, []).append(f"u_pair{pair}:{pin}")
    for port, direction in ports:
        inner = [(pin, "O" if direction == "O" else "I") for pin in nets[port]]
        if direction == "I":
            slow = inner[0][0] if port == slow_net else None
            text += "\n" + star_net(port, (port, "I"), inner, slow_load=slow, slow_kohm=SLOW_PORT_KOHM)
        else:
            text += "\n" + star_net(port, inner[0], [(port, "O")])
    path.write_text(text)


if __name__ == "__main__":
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    cells = partition()
    write_partition_verilog(cells, out / "lane_pair.v")
    write_top_verilog(out / "murmanite_dll.v")
    write_partition_spef(cells, out / "lane_pair.spef")
    write_top_spef(out / "murmanite_dll.spef")
    write_top_spef(out / "murmanite_dll_slow_port.spef", SLOW_PORT_NET)
