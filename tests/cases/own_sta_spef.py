#!/usr/bin/env python3
# ============================================================================
# own_sta_spef.py : writes the SPEF of the small STA cases
# ============================================================================

"""Run from tests/cases. Each net gets 1 fF a node and 20 ohm a branch unless
a case changes it."""

HEAD = """*SPEF "IEEE 1481-1998"
// Written by tests/cases/own_sta_spef.py
*DESIGN "{design}"
*DATE "0"
*VENDOR "none"
*PROGRAM "own_sta_spef.py"
*VERSION "1"
*DESIGN_FLOW "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
{ports}
"""


def net(name, driver, loads, cap=1.0, res=20.0):
    nodes = [driver] + loads
    text = f"\n*D_NET {name} {cap * len(nodes):.3f}\n*CONN\n"
    for index, node in enumerate(nodes):
        if ":" in node:
            text += f"*I {node} {'O' if index == 0 else 'I'}\n"
        else:
            text += f"*P {node} {'I' if index == 0 else 'O'}\n"
    text += "*CAP\n"
    for index, node in enumerate(nodes):
        text += f"{index + 1} {node} {cap:.3f}\n"
    text += "*RES\n"
    for index, node in enumerate(loads):
        text += f"{index + 1} {driver} {node} {res:.3f}\n"
    return text + "*END\n"


def leaf(clock_cap=1.0, data_res=20.0, data_cap=1.0, with_gated_clock=True):
    text = HEAD.format(design="own_leaf", ports="clk I\nscan_en I\nenable I\nd I\nq O")
    text += net("clk", "clk", ["ckbuf:A"])
    text += net("scan_en", "scan_en", ["gate:SE", "r0:SE", "r1:SE"])
    text += net("enable", "enable", ["gate:ENA"])
    text += net("d", "d", ["r0:D", "r0:SI"])
    text += net("clk_buf", "ckbuf:Y", ["gate:CLK", "r0:CLK"], cap=clock_cap)
    if with_gated_clock:
        text += net("clk_gated", "gate:GCLK", ["r1:CLK"])
    text += net("n0", "r0:QN", ["i0:A"], cap=data_cap, res=data_res)
    text += net("n1", "i0:Y", ["r1:D", "r1:SI"])
    text += net("q_n", "r1:QN", ["i1:A"])
    text += net("q", "i1:Y", ["q"])
    return text


def top():
    text = HEAD.format(design="own_top", ports="clk I\nscan_en I\nenable I\ndin I\ndout O")
    text += net("clk", "clk", ["ckroot:A"])
    text += net("scan_en", "scan_en", ["r_in:SE", "r_out:SE", "u_slice0:scan_en", "u_slice1:scan_en"])
    text += net("din", "din", ["r_in:D", "r_in:SI"])
    text += net("clk_root", "ckroot:Y", ["r_in:CLK", "r_out:CLK", "u_slice0:clk", "u_slice1:clk"])
    text += net("enable", "enable", ["u_slice0:enable", "u_slice1:enable"])
    text += net("a", "r_in:QN", ["u_slice0:d"])
    text += net("b", "u_slice0:q", ["u_slice1:d"])
    text += net("c", "u_slice1:q", ["r_out:D", "r_out:SI"])
    text += net("e", "r_out:QN", ["o:A"])
    text += net("dout", "o:Y", ["dout"])
    return text


# Good parasitics, a clock net of 300 fF a node, a data net of 20 kohm, and
# a gated clock net left out
cases = {
    "own_sta_leaf.spef": leaf(),
    "own_sta_leaf_slow_clock.spef": leaf(clock_cap=300.0),
    "own_sta_leaf_slow_data.spef": leaf(data_res=20000.0, data_cap=40.0),
    "own_sta_leaf_missing.spef": leaf(with_gated_clock=False),
    "own_sta_top.spef": top(),
}
for name, text in cases.items():
    with open(name, "w") as handle:
        handle.write(text)
