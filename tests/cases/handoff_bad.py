#!/usr/bin/env python3
"""Write a small set of hand-off views with known faults for scripts/handoff_check.py.

The views agree with each other and with the flat figures except in six faults. The GDS
reaches 0.5 um above the LEF's outline, and the LEF has no pin mesh_out_valid[7]. The VSS bump
at x 90 sits over a VDD strap where the plan has a VSS one. Channel 3's input setup arcs at SS
are 30 ps late against the flat run, the TT view has the SS clock insertion, and the FF view is
cut off mid-file.

usage: handoff_bad.py OUT_DIR   (run with the Python that has the klayout module)
"""
import sys
from pathlib import Path

import klayout.db as db

WIDTH, HEIGHT = 120.0, 80.0
BUSES = [
    ("mesh_in_valid", "input", 1), ("mesh_in_header", "input", 128), ("mesh_in_data", "input", 512),
    ("mesh_out_ready", "input", 1), ("mesh_in_ready", "output", 1), ("mesh_out_valid", "output", 1),
    ("mesh_out_header", "output", 128), ("mesh_out_data", "output", 512),
]


def ports():
    listed = [("clk", "input", None), ("rst_n", "input", None), ("scan_en", "input", None)]
    listed += [(name, direction, 8 * width) for name, direction, width in BUSES]
    listed += [("scan_in", "input", 40), ("scan_out", "output", 40)]
    return listed


def bit_ports():
    for name, direction, width in ports():
        if width is None:
            yield name, direction, None
        else:
            for index in range(width):
                channel = index // (width // 8) if name.startswith("mesh") else None
                yield f"{name}[{index}]", direction, channel


def write_netlist(path):
    lines = [f"module crayfish_sb ({', '.join(name for name, _, _ in ports())});"]
    for name, direction, width in ports():
        lines.append(f" {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_lef(path):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "UNITS", "    DATABASE MICRONS 1000 ;", "END UNITS", "",
             "MACRO crayfish_sb", "  CLASS BLOCK ;", f"  SIZE {WIDTH} BY {HEIGHT} ;"]
    for index, (name, direction, _) in enumerate(bit_ports()):
        if name == "mesh_out_valid[7]":
            continue
        x = 1.0 + (index % 5000) * 0.02
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M4 ;", f"        RECT {x:.3f} {HEIGHT - 0.2:.3f} {x + 0.018:.3f} {HEIGHT:.3f} ;",
                  "    END", f"  END {name}"]
    straps = {"VDD": [26.0, 29.0, 32.0, 89.0], "VSS": [60.0, 64.0]}
    for net, use, row in (("VDD", "POWER", 10.0), ("VSS", "GROUND", 20.0)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M8 ;",
                  f"        RECT 0 {row} {WIDTH} {row + 2} ;", "      LAYER M9 ;"]
        lines += [f"        RECT {x} 1 {x + 1} {HEIGHT - 1} ;" for x in straps[net]]
        lines += ["    END", f"  END {net}"]
    lines += ["  OBS"] + [f"    LAYER M{index} ;\n     RECT 0 0 {WIDTH} {HEIGHT} ;" for index in range(1, 8)]
    lines += ["  END", "END crayfish_sb", "END LIBRARY"]
    path.write_text("\n".join(lines) + "\n")


def write_gds(path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("crayfish_sb")
    partition = layout.create_cell("crayfish_channel")
    phy = layout.create_cell("d2d_phy")
    metal = layout.layer(19, 0)
    partition.shapes(metal).insert(db.DBox(0, 0, 10, 20))
    top.shapes(layout.layer(235, 5)).insert(db.DBox(0, 0, WIDTH, HEIGHT + 0.5))
    for index in range(8):
        top.insert(db.DCellInstArray(partition.cell_index(), db.DTrans(db.DVector(5 + 14 * index, 55))))
    top.insert(db.DCellInstArray(phy.cell_index(), db.DTrans(db.DVector(50, 0))))
    layout.write(str(path))


def timing(kind, values):
    tables = "".join(f'        {table}(scalar) {{ values("{value:.3f}"); }}\n' for table, value in values)
    related = '        related_pin : "clk";\n' if "clock_tree" not in kind else ""
    return f"      timing() {{\n{related}        timing_type : {kind};\n{tables}      }}\n"


def edge(late, early):
    """Clock-to-output arcs that read late and early at the SDC's 4 fF load."""
    tables = ""
    for table, value in (("cell_rise", late), ("cell_fall", early)):
        tables += f'        {table}(loads) {{ index_1("1.0, 8.0"); values("{value - 3:.3f}, {value + 4:.3f}"); }}\n'
    return f'      timing() {{\n        related_pin : "clk";\n        timing_type : rising_edge;\n{tables}      }}\n'


def liberty(name, insertion, setup_shift):
    text = [f"library ({name}) {{", '  time_unit : "1ps";',
            "  lu_table_template(loads) {", "    variable_1 : total_output_net_capacitance;",
            '    index_1("1.0, 8.0");', "  }", "  cell (crayfish_sb) {"]
    for pin, direction, channel in bit_ports():
        body = ""
        if pin == "clk":
            body = timing("min_clock_tree_path", [("cell_rise", insertion[0]), ("cell_fall", insertion[0])])
            body += timing("max_clock_tree_path", [("cell_rise", insertion[1]), ("cell_fall", insertion[1])])
        elif channel is not None and direction == "input":
            setup = 110.0 + 3 * channel + (setup_shift if channel == 3 else 0.0)
            body = timing("setup_rising", [("rise_constraint", setup), ("fall_constraint", setup - 4)])
            body += timing("hold_rising", [("rise_constraint", 250.0 + channel), ("fall_constraint", 246.0 + channel)])
        elif channel is not None:
            body = edge(800.0 - 2 * channel, 560.0 + channel)
        elif pin == "rst_n":
            body = timing("setup_rising", [("rise_constraint", -300.0), ("fall_constraint", -300.0)])
        elif pin.startswith("scan_out"):
            body = edge(700.0, 650.0)
        text.append(f'    pin("{pin}") {{\n      direction : {direction};\n{body}    }}')
    text += ["  }", "}"]
    return "\n".join(text) + "\n"


def write_flat(folder, corner):
    folder.mkdir(parents=True, exist_ok=True)
    rows = [f"figure\tcorner\t{corner}",
            "clock_pin\tphy\tu_phy/clk\td2d_phy\t300.0\t270.0",
            "clock_pin\tregister\tu_tx_beat/_1_/CLK\tSDFHx1_ASAP7_75t_L\t550.0\t480.0"]
    # one leaf pin a partition port, with its arrivals left out
    for channel in range(8):
        for name, direction, width in BUSES:
            setup, hold = (100.0 - 3 * channel, 10.0 - channel) if direction == "input" else (180.0 + 2 * channel, 100.0 + channel)
            for index in range(width):
                port = name if width == 1 else f"{name}[{index}]"
                rows.append(f"boundary\tu_channel_{channel}\t{port}\t{direction}\tu_channel_{channel}/leaf/A\t\t\t\t\t"
                            f"{setup:.1f}\t{setup + 2:.1f}\t{hold:.1f}")
    (folder / "facts.tsv").write_text("\n".join(rows) + "\n")
    (folder / "constraints.sdc").write_text(
        "create_clock -name core_clk -period 943.0000 [get_ports {clk}]\n"
        "set_timing_derate -early 0.9500\nset_timing_derate -late 1.0500\n"
        "set_load -pin_load 4.0000 [get_ports {mesh_in_ready[0]}]\n")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__.strip().splitlines()[-1])
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    write_netlist(out / "crayfish_sb.v")
    write_lef(out / "crayfish_sb.lef")
    write_gds(out / "crayfish_sb.gds")
    (out / "bumps.tcl").write_text(
        "set bump_pad 16.0\nset m9_period 120.0\nset m9_width 1.0\n\n"
        "set m9_straps {\n  {VDD 26.5}\n  {VDD 29.5}\n  {VDD 32.5}\n  {VSS 60.5}\n  {VSS 64.5}\n  {VSS 90.5}\n}\n\n"
        "set bumps {\n  {VDD 30.0000 40.0000}\n  {VSS 90.0000 40.0000}\n}\n")

    # The flat run's clock pins span 270 to 550 ps at derates 0.95 and 1.05, so a view with
    # 272.2 and 510.8 ps leaves the clk driver's 12 and 13 ps between them.
    slow = liberty("crayfish_sb_ss", (272.2, 510.8), 30.0)
    (out / "crayfish_sb_ss.lib").write_text(slow)
    (out / "crayfish_sb_tt.lib").write_text(slow.replace("crayfish_sb_ss", "crayfish_sb_tt"))
    fast = liberty("crayfish_sb_ff", (270.0 / 0.95 - 12, 550.0 / 1.05 - 13), 0.0)
    (out / "crayfish_sb_ff.lib").write_text(fast[:len(fast) // 2])
    for corner in ("SS", "FF"):
        write_flat(out / "flat" / f"func_{corner}", corner)
    print(f"handoff_bad: views with six faults in {out}")


if __name__ == "__main__":
    main()
