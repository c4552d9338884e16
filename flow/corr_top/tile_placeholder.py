#!/usr/bin/env python3
"""Placeholder views of corr_tile for the top until the tile flow writes its own."""

import argparse
import pathlib
import re

PERIOD = 7.5
UNCERTAINTY = 0.225

# the tile's port budgets in its own constraints, as time outside the tile after its mean clock arrival
BUDGETS = {"bc_": 3.0, "step_load": 3.0, "cross_en": 3.0, "rst_n": 3.0,
           "dly_in_": 4.0, "dly_out_": 4.0, "dump_": 2.0, "scan_out": 3.0}

CORNERS = {"slow_1p08V_125C": (1.08, 125), "typ_1p20V_25C": (1.20, 25), "fast_1p32V_m40C": (1.32, -40)}


def read_ports(rtl):
    text = pathlib.Path(rtl).read_text()
    header = re.search(r"module\s+corr_tile\s*(?:#\s*\(.*?\))?\s*\((.*?)\);", text, re.S).group(1)
    ports = []
    for match in re.finditer(r"(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", header):
        direction, _, msb, lsb, name = match.groups()
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports.append((name, direction, width))
    return ports


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]


def lef(ports, width, height):
    by_name = {name: size for name, _, size in ports}
    directions = {name: direction for name, direction, _ in ports}
    out = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
           "MACRO corr_tile", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
           f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]

    def expand(patterns):
        names = []
        for pattern in patterns:
            base = pattern.rstrip("*")
            matches = [n for n in by_name if n == base or (pattern.endswith("*") and n.startswith(base))]
            for name in sorted(matches):
                names += bits(name, by_name[name])
        return names

    def row(patterns, edge, start, step):
        position = start
        for name in expand(patterns):
            base = name.split("[")[0]
            if edge == "south":
                layer, rect = "Metal2", (position - 0.1, 0, position + 0.1, 1.0)
            elif edge == "west":
                layer, rect = "Metal3", (0, position - 0.1, 1.0, position + 0.1)
            else:
                layer, rect = "Metal3", (width - 1.0, position - 0.1, width, position + 0.1)
            out.extend([f"  PIN {name}", f"    DIRECTION {directions[base].upper()} ;", "    USE SIGNAL ;",
                        "    PORT", f"      LAYER {layer} ;",
                        "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect),
                        "    END", f"  END {name}"])
            position += step

    # the tile's pin plan: spine edge south, delay line near the spine corners
    middle = round(width / 2 / 0.48) * 0.48
    row(["clk"], "south", middle, 0)
    row(["bc_y*", "bc_x*", "bc_valid", "cross_en", "step_load", "rst_n"], "south", middle - 9.6, -4.8)
    row(["dump_valid", "dump_data*"], "south", middle + 9.6, 4.8)
    row(["scan_mode", "scan_en", "scan_in*"], "south", 24.0, 4.8)
    row(["scan_out*"], "south", width - 24.0, -4.8)
    row(["dly_in_valid", "dly_in_x*", "dly_in_y*"], "west", 20.16, 2.52)
    row(["dly_out_valid", "dly_out_x*", "dly_out_y*"], "east", 20.16, 2.52)

    # supply straps on Metal5, as the tile grid draws them
    for net, use, offset in (("VDD", "POWER", 24.0), ("VSS", "GROUND", 28.8)):
        out.extend([f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"])
        y = offset
        while y + 2.4 < height:
            out.append(f"      LAYER Metal5 ;\n        RECT 0 {y:.3f} {width:.3f} {y + 2.4:.3f} ;")
            y += 50.4
        out.extend(["    END", f"  END {net}"])

    out.append("  OBS")
    for layer in ("Metal1", "Metal4"):
        out.append(f"    LAYER {layer} ;\n      RECT 0 0 {width:.3f} {height:.3f} ;")
    out.append(f"    LAYER Metal2 ;\n      RECT 0 1.500 {width:.3f} {height:.3f} ;")
    out.append(f"    LAYER Metal3 ;\n      RECT 1.500 0 {width - 1.5:.3f} {height:.3f} ;")
    out.extend(["  END", "END corr_tile", "", "END LIBRARY", ""])
    return "\n".join(out)


def budget(name):
    for prefix, outside in BUDGETS.items():
        if name.startswith(prefix):
            return PERIOD - outside - UNCERTAINTY
    return None


# inside the tile a port takes what its budget leaves, so the top is timed against the tile's contract
def liberty(ports, corner):
    volts, temp = CORNERS[corner]
    scalar = lambda value: f'scalar ) {{ values ("{value:.3f}"); }}'
    out = [f"library (corr_tile_placeholder_{corner}) {{", "  delay_model : table_lookup;",
           '  time_unit : "1ns";', '  voltage_unit : "1V";', '  current_unit : "1uA";',
           "  capacitive_load_unit (1,pf);", '  leakage_power_unit : "1pW";',
           f"  nom_voltage : {volts};", f"  nom_temperature : {temp};", "  nom_process : 1;"]
    for edge in ("rise", "fall"):
        out.append(f"  input_threshold_pct_{edge} : 50;\n  output_threshold_pct_{edge} : 50;")
        out.append(f"  slew_lower_threshold_pct_{edge} : 20;\n  slew_upper_threshold_pct_{edge} : 80;")
    for width in sorted({width for _, _, width in ports if width > 1}):
        out.append(f"  type (bus{width}) {{ base_type : array; data_type : bit; bit_width : {width}; "
                   f"bit_from : {width - 1}; bit_to : 0; downto : true; }}")
    out.extend(["  cell (corr_tile) {", "    area : 0;", "    dont_use : true;", "    dont_touch : true;",
                "    interface_timing : true;"])
    for name, direction, width in ports:
        if width > 1:
            out.append(f"    bus ({name}) {{ bus_type : bus{width}; direction : {direction};")
        else:
            out.append(f"    pin ({name}) {{ direction : {direction};")
        inside = budget(name)
        if direction == "input":
            out.append("      capacitance : 0.006;")
        if name == "clk":
            out.append("      clock : true;")
        elif inside is not None and direction == "input":
            kinds = ("recovery_rising", "removal_rising") if name == "rst_n" else ("setup_rising", "hold_rising")
            for kind, value in zip(kinds, (inside, 0.0)):
                out.append(f'      timing () {{ related_pin : "clk"; timing_type : {kind};')
                out.append(f"        rise_constraint ( {scalar(value)}")
                out.append(f"        fall_constraint ( {scalar(value)} }}")
        elif inside is not None:
            out.append('      timing () { related_pin : "clk"; timing_type : rising_edge;')
            for table in ("cell_rise", "cell_fall"):
                out.append(f"        {table} ( {scalar(inside)}")
            for table in ("rise_transition", "fall_transition"):
                out.append(f"        {table} ( {scalar(0.2)}")
            out.append("      }")
        out.append("    }")
    out.extend(["  }", "}", ""])
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl/corr_tile.sv")
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = read_ports(args.rtl)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "tile_placeholder.lef").write_text(lef(ports, args.width, args.height))
    for corner in CORNERS:
        (out / f"tile_placeholder_{corner}.lib").write_text(liberty(ports, corner))


if __name__ == "__main__":
    main()
