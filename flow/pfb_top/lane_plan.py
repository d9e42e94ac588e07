#!/usr/bin/env python3
import argparse
import json
import math

# PLANNED OUTLINE
# The lane's 3:2 core at 58% utilization, from the planned cell count until
# the lane's own synthesis gives the area.
PLANNED_CELLS = 26000
AVERAGE_CELL_AREA_UM2 = 0.12
UTILIZATION = 0.58
ASPECT = 1.5

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH = 0.048
M4_OFFSET = 0.012
M4_PIN_WIDTH = 0.024
PIN_DEPTH = 0.240

# Power pins follow the lane grid, which ends on M6 straps: a VDD and a VSS
# strap in every 5.4 um.
M6_STRAP_WIDTH = 0.288
M6_STRAP_SPACING = 0.096
M6_STRAP_PITCH = 5.4
M6_STRAP_OFFSET = 0.513

# The lane's own pin plan: spine side north to south, then the east side.
WEST_GROUPS = [
    ["br_in_valid", "br_in_swap", "br_in_data"],
    ["br_out_valid", "br_out_data"],
    ["clk_core", "clk_half", "rst_n", "rst_half_n", "scan_en", "scan_in", "scan_out"],
    ["sk_valid", "sk_data"],
    ["eq_phase", "reg_valid", "reg_write", "reg_addr", "reg_wdata", "reg_rvalid", "reg_rdata"],
]
EAST_GROUPS = [["eq_corr"], ["eq_valid", "eq_data"]]

# Budget view: the lane's own port budgets, as its SDC states them, seen
# from the top. An input's setup at the pin is the inside share of its path,
# an output's delay from the clock pin is the inside share of the period.
CORE_PERIOD_PS = 1000.0
HALF_PERIOD_PS = 2000.0
OUTSIDE_PS = {"sk_": 650.0, "eq_corr": 500.0, "rst_half_n": 1000.0, "eq_data": 1400.0,
              "eq_valid": 1400.0}
DEFAULT_OUTSIDE_PS = 600.0
PIN_CAPACITANCE_FF = 0.6
OUTPUT_SLEW_PS = 20.0
HALF_DOMAIN = {"rst_half_n", "eq_data", "eq_valid"}


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def read_ports(path, module):
    design = json.load(open(path))
    for name, body in design["modules"].items():
        if name == module or name.startswith(module + "$"):
            ports = []
            for port, info in body["ports"].items():
                ports.append((port, info["direction"], len(info["bits"])))
            return ports
    raise SystemExit(f"module {module} not found in {path}")


def outline():
    core_area = PLANNED_CELLS * AVERAGE_CELL_AREA_UM2 / UTILIZATION
    width = math.sqrt(ASPECT * core_area)
    height = width / ASPECT
    return snap_up(width, SITE_WIDTH * 8), snap_up(height, ROW_HEIGHT * 8)


def bits_of(port, width):
    if width == 1:
        return [port]
    return [f"{port}[{bit}]" for bit in range(width)]


def edge_order(groups, ports):
    widths = {name: width for name, _, width in ports}
    order = []
    for group in groups:
        for name in group:
            if name not in widths:
                raise SystemExit(f"lane port {name} of the pin plan is missing in the RTL")
            order.extend(bits_of(name, widths[name]))
    return order


def edge_tracks(count, height):
    tracks = int((height - M4_PITCH - M4_OFFSET) / M4_PITCH)
    step = max(1, tracks // (count + 1))
    if step * count > tracks:
        raise SystemExit(f"{count} pins do not fit on a {height:.3f} um edge")

    # First pin of the list at the north end, centred on the edge.
    start = M4_OFFSET + M4_PITCH * ((tracks - step * (count - 1)) // 2)
    return [start + M4_PITCH * step * (count - 1 - index) for index in range(count)]


# LEF
def write_lef(path, ports, width, height):
    directions = {}
    for name, direction, size in ports:
        for bit in bits_of(name, size):
            directions[bit] = direction
    west = edge_order(WEST_GROUPS, ports)
    east = edge_order(EAST_GROUPS, ports)
    placed = set(west) | set(east)
    missing = sorted(set(directions) - placed)
    if missing:
        raise SystemExit(f"lane ports without a side in the pin plan: {missing[:8]}")

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO pfb_lane", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             "  FOREIGN pfb_lane 0 0 ;", f"  SIZE {width:.3f} BY {height:.3f} ;",
             "  SYMMETRY X Y ;"]
    for side, order in (("west", west), ("east", east)):
        for bit, y in zip(order, edge_tracks(len(order), height)):
            x0 = 0.0 if side == "west" else width - PIN_DEPTH
            use = "CLOCK" if bit.startswith("clk_") else "SIGNAL"
            lines += [f"  PIN {bit}", f"    DIRECTION {directions[bit].upper()} ;",
                      f"    USE {use} ;", "    PORT", "      LAYER M4 ;",
                      f"        RECT {x0:.3f} {y - M4_PIN_WIDTH / 2:.3f} "
                      f"{x0 + PIN_DEPTH:.3f} {y + M4_PIN_WIDTH / 2:.3f} ;",
                      "    END", f"  END {bit}"]
    for net, use, phase in (("VDD", "POWER", 0), ("VSS", "GROUND", 1)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  "      LAYER M6 ;"]
        y = M6_STRAP_OFFSET + phase * (M6_STRAP_WIDTH + M6_STRAP_SPACING)
        while y + M6_STRAP_WIDTH < height:
            lines.append(f"        RECT 0.000 {y:.3f} {width:.3f} {y + M6_STRAP_WIDTH:.3f} ;")
            y += M6_STRAP_PITCH
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        inset = PIN_DEPTH + 0.060 if layer == "M4" else 0.0
        lines += [f"    LAYER {layer} ;",
                  f"      RECT {inset:.3f} 0.000 {width - inset:.3f} {height:.3f} ;"]
    lines += ["  END", "END pfb_lane", "", "END LIBRARY", ""]
    open(path, "w").write("\n".join(lines))


# LIBERTY
def write_liberty(path, ports, width, height):
    lines = ["library (pfb_lane_plan) {",
             "  delay_model : table_lookup ;",
             '  time_unit : "1ps" ;',
             '  voltage_unit : "1V" ;',
             '  current_unit : "1mA" ;',
             '  pulling_resistance_unit : "1kohm" ;',
             '  leakage_power_unit : "1nW" ;',
             "  capacitive_load_unit (1, ff) ;",
             "  nom_process : 1 ;",
             "  nom_temperature : 25 ;",
             "  nom_voltage : 0.7 ;",
             "  input_threshold_pct_rise : 50 ;",
             "  input_threshold_pct_fall : 50 ;",
             "  output_threshold_pct_rise : 50 ;",
             "  output_threshold_pct_fall : 50 ;",
             "  slew_lower_threshold_pct_rise : 10 ;",
             "  slew_lower_threshold_pct_fall : 10 ;",
             "  slew_upper_threshold_pct_rise : 90 ;",
             "  slew_upper_threshold_pct_fall : 90 ;"]
    widths = sorted({size for _, _, size in ports if size > 1})
    for size in widths:
        lines += [f"  type (bus{size}) {{", "    base_type : array ;", "    data_type : bit ;",
                  f"    bit_width : {size} ;", f"    bit_from : {size - 1} ;", "    bit_to : 0 ;",
                  "    downto : true ;", "  }"]
    lines += ["  cell (pfb_lane) {", f"    area : {width * height:.3f} ;",
              "    dont_use : true ;", "    dont_touch : true ;", "    is_macro_cell : true ;"]
    for name, direction, size in ports:
        body = pin_body(name, direction)
        if size == 1:
            lines += [f"    pin ({name}) {{"] + body + ["    }"]
        else:
            lines += [f"    bus ({name}) {{", f"      bus_type : bus{size} ;"] + body + ["    }"]
    lines += ["  }", "}", ""]
    open(path, "w").write("\n".join(lines))


def scalar(group, value):
    return [f"        {group} (scalar) {{", f'          values ("{value:.1f}") ;', "        }"]


def pin_body(name, direction):
    body = [f"      direction : {direction} ;"]
    if name.startswith("clk_"):
        return body + ["      clock : true ;", f"      capacitance : {PIN_CAPACITANCE_FF} ;"]
    clock = "clk_half" if name in HALF_DOMAIN else "clk_core"
    period = HALF_PERIOD_PS if clock == "clk_half" else CORE_PERIOD_PS
    outside = DEFAULT_OUTSIDE_PS
    for prefix, value in OUTSIDE_PS.items():
        if name.startswith(prefix):
            outside = value
    inside = period - outside
    if name == "eq_corr":
        # Launched on clk_half and taken by the lane's clk_core flop.
        clock = "clk_core"
        inside = CORE_PERIOD_PS - outside
    if direction == "input":
        body.append(f"      capacitance : {PIN_CAPACITANCE_FF} ;")
        for kind, value in (("setup_rising", inside), ("hold_rising", 0.0)):
            body += ["      timing () {", f'        related_pin : "{clock}" ;',
                     f"        timing_type : {kind} ;"]
            body += scalar("rise_constraint", value) + scalar("fall_constraint", value)
            body.append("      }")
    else:
        body += ["      timing () {", f'        related_pin : "{clock}" ;',
                 "        timing_type : rising_edge ;"]
        body += scalar("cell_rise", inside) + scalar("cell_fall", inside)
        body += scalar("rise_transition", OUTPUT_SLEW_PS) + scalar("fall_transition", OUTPUT_SLEW_PS)
        body.append("      }")
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", required=True, help="Yosys JSON of the elaborated lane")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    args = parser.parse_args()

    ports = read_ports(args.ports, "pfb_lane")
    width, height = outline()
    write_lef(args.lef, ports, width, height)
    write_liberty(args.lib, ports, width, height)
    print(f"planned lane outline {width:.3f} x {height:.3f} um, {len(ports)} ports")


if __name__ == "__main__":
    main()
