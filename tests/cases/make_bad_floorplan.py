#!/usr/bin/env python3
"""Writes a small partition DEF that breaks each floorplan and scan target once."""

from pathlib import Path

UNITS = 1000
SITE_WIDTH = 54
ROW_HEIGHT = 270


def um(value):
    return round(value * UNITS)


def main():
    lines = [
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN mts_replica ;",
        f"UNITS DISTANCE MICRONS {UNITS} ;",
        # 100 x 60 um is an outline of 1.67:1, not 2.5:1
        f"DIEAREA ( 0 0 ) ( {um(100)} {um(60)} ) ;",
    ]

    # first and last rows of a core with a 1.08 um margin, which bound it
    rows = (um(60) - 2 * um(1.08)) // ROW_HEIGHT
    sites = (um(100) - 2 * um(1.08)) // SITE_WIDTH
    for row in (0, rows - 1):
        orient = "FS" if row % 2 else "N"
        lines.append(f"ROW ROW_{row} asap7sc7p5t {um(1.08)} {um(1.08) + row * ROW_HEIGHT} {orient} "
                     f"DO {sites} BY 1 STEP {SITE_WIDTH} 0 ;")

    # One way slice with both banks turned the wrong way, no blockage around
    # them, and an inverter in the key bank's keep-out. Three scan flops make
    # a single chain where four are wanted.
    components = [
        ("g_bank\\[0\\].u_key_bank.u_macro", "fakeram_256x64", "FIXED", 10.0, 1.08, "N"),
        ("g_bank\\[0\\].u_result_bank.u_macro", "fakeram7_256x32", "FIXED", 36.72, 1.08, "FN"),
        ("stray_inverter", "INVx1_ASAP7_75t_L", "PLACED", 27.0, 10.53, "N"),
        ("chain_flop_0", "SDFHx1_ASAP7_75t_L", "PLACED", 60.0, 50.22, "N"),
        ("chain_flop_1", "SDFHx1_ASAP7_75t_L", "PLACED", 62.0, 50.22, "N"),
        ("chain_flop_2", "SDFHx1_ASAP7_75t_L", "PLACED", 64.0, 50.22, "N"),
    ]
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, status, x, y, orient in components:
        lines.append(f"    - {name} {master} + {status} ( {um(x)} {um(y)} ) {orient} ;")
    lines.append("END COMPONENTS")

    # lookup_valid sits on the east edge, and scan_out on M7, above the partition's layers
    pins = [
        ("clk", "INPUT", "M5", 50.0, 60.0),
        ("lookup_valid", "INPUT", "M4", 100.0, 30.0),
        ("result_valid", "OUTPUT", "M4", 100.0, 20.0),
        ("scan_en", "INPUT", "M5", 5.0, 60.0),
        ("scan_in[0]", "INPUT", "M5", 6.0, 60.0),
        ("scan_out[0]", "OUTPUT", "M7", 7.0, 60.0),
    ]
    lines.append(f"PINS {len(pins)} ;")
    for name, direction, layer, x, y in pins:
        lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL "
                     f"+ LAYER {layer} ( -12 -12 ) ( 12 12 ) + PLACED ( {um(x)} {um(y)} ) N ;")
    lines.append("END PINS")

    nets = [
        ("scan_in[0]", [("PIN", "scan_in[0]"), ("chain_flop_0", "SI")]),
        ("chain_0_1", [("chain_flop_0", "QN"), ("chain_flop_1", "SI")]),
        ("chain_1_2", [("chain_flop_1", "QN"), ("chain_flop_2", "SI")]),
        ("scan_out[0]", [("chain_flop_2", "QN"), ("PIN", "scan_out[0]")]),
        ("scan_en", [("PIN", "scan_en"), ("chain_flop_0", "SE"), ("chain_flop_1", "SE"), ("chain_flop_2", "SE")]),
    ]
    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets:
        pins_text = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
        lines.append(f"    - {name} {pins_text} + USE SIGNAL ;")
    lines.append("END NETS")
    lines.append("END DESIGN")

    output = Path(__file__).with_name("bad_floorplan.def")
    output.write_text("\n".join(lines) + "\n")
    print(f"wrote {output}")


if __name__ == "__main__":
    main()
