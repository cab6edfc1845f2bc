#!/usr/bin/env python3
"""Small stand-in netlist of oleander_regen: its pads, its 14 SRAMs and six scan chains."""

import argparse
from pathlib import Path

INPUTS = (["core_clk", "rst_n", "test_mode", "scan_en", "car_clk"] + [f"car_in_data[{bit}]" for bit in range(16)]
          + ["car_in_valid", "car_in_tmcc", "car_in_sym", "spi_sclk", "spi_cs_n", "spi_mosi"])
OUTPUTS = ([f"car_out_point[{bit}]" for bit in range(6)] + ["car_out_mod[0]", "car_out_mod[1]", "car_out_valid",
           "car_out_tmcc", "car_out_sym", "sdr_clk", "sdr_cs_n", "sdr_ras_n", "sdr_cas_n", "sdr_we_n",
           "sdr_ba[0]", "sdr_ba[1]"] + [f"sdr_addr[{bit}]" for bit in range(12)] + ["sdr_dqm[0]", "sdr_dqm[1]", "spi_miso"])
INOUTS = [f"sdr_dq[{bit}]" for bit in range(16)]
SUPPLIES = {
    "sg13g2_IOPadVdd": ["vdd_west", "vdd_north", "vdd_east_south", "vdd_east_north", "vdd_south"],
    "sg13g2_IOPadVss": ["vss_west", "vss_north", "vss_east_south", "vss_east_north", "vss_south"],
    "sg13g2_IOPadIOVdd": ["iovdd_west", "iovdd_north", "iovdd_south"],
    "sg13g2_IOPadIOVss": ["iovss_north", "iovss_east", "iovss_south"],
}
MACROS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": ["u_freq_deint.u_fdi0", "u_freq_deint.u_fdi1", "u_freq_deint.u_fdi2",
                                        "u_freq_deint.u_fdi3", "u_freq_deint.u_fdi4", "u_freq_reint.u_fri0",
                                        "u_freq_reint.u_fri1", "u_outer_codec.u_byd", "u_outer_codec.u_byi"],
    "RM_IHPSG13_1P_64x64_c2_bm_bist": ["u_bit_deint.u_bdi"],
    "RM_IHPSG13_2P_256x32_c2_bm_bist": ["u_stg0", "u_time_il.u_stg1", "u_viterbi.u_srv0", "u_viterbi.u_srv1"],
}


def flat(name):
    return name.replace("[", "_").replace("]", "")


def escaped(name):
    return f"\\{name} " if "." in name or "[" in name else name


def netlist(length, falling):
    lines = ["module oleander_regen ("]
    ports = sorted({port.split("[")[0] for port in INPUTS + OUTPUTS + INOUTS})
    lines.append("  " + ", ".join(ports))
    lines.append(");")
    widths = {}
    for port in INPUTS + OUTPUTS + INOUTS:
        base, _, bit = port.partition("[")
        widths[base] = max(widths.get(base, 0), int(bit[:-1]) + 1 if bit else 1)
    for direction, group in (("input", INPUTS), ("output", OUTPUTS), ("inout", INOUTS)):
        for base in sorted({port.split("[")[0] for port in group}):
            width = widths[base]
            lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{base};")
    wires = [f"{flat(port)}_core" for port in INPUTS + OUTPUTS + INOUTS] + [f"{flat(port)}_enable" for port in INOUTS]
    lines += [f"  wire {wire};" for wire in wires]

    # Pads
    for port in INPUTS:
        lines.append(f"  sg13g2_IOPadIn {escaped('u_pad_' + port)}(.pad({port}), .p2c({flat(port)}_core));")
    for port in OUTPUTS:
        cell = "sg13g2_IOPadOut30mA" if port == "sdr_clk" else "sg13g2_IOPadOut16mA" if port.startswith("sdr_") else "sg13g2_IOPadOut4mA"
        lines.append(f"  {cell} {escaped('u_pad_' + port)}(.pad({port}), .c2p({flat(port)}_core));")
    for port in INOUTS:
        lines.append(f"  sg13g2_IOPadInOut16mA {escaped('u_pad_' + port)}(.pad({port}), .c2p({flat(port)}_core), "
                     f".c2p_en({flat(port)}_enable), .p2c());")
    for cell, names in SUPPLIES.items():
        lines += [f"  {cell} u_pad_{name} ();" for name in names]

    # SRAMs, with nothing on their pins
    for cell, names in MACROS.items():
        lines += [f"  {cell} {escaped('u_regen_core.' + name + '.u_macro')}();" for name in names]

    # Six chains from car_in_data[i] to car_out_point[i], the scan output behind a test_mode mux.
    # With falling set, the second register of that chain takes the inverted clock.
    lines.append("  wire core_clk_inverted;")
    lines.append("  sg13g2_inv_1 u_clock_inverter (.A(core_clk_core), .Y(core_clk_inverted));")
    for chain in range(6):
        previous = f"car_in_data_{chain}_core"
        for position in range(length):
            name = f"u_regen_core.chain{chain}_q{position}_reg"
            clock = "core_clk_inverted" if (chain, position) == (falling, 1) else "core_clk_core"
            lines.append(f"  wire {escaped(name + '_q')};")
            lines.append(f"  sg13g2_sdfrbp_1 {escaped(name)}(.D(car_in_valid_core), .SCD({escaped(previous)}), "
                         f".SCE(scan_en_core), .CLK({clock}), .RESET_B(rst_n_core), .Q({escaped(name + '_q')}), .Q_N());")
            previous = name + "_q"
        lines.append(f"  sg13g2_mux2_1 {escaped(f'u_regen_core.u_scan_out{chain}.u_mux')}(.A0(car_in_tmcc_core), "
                     f".A1({escaped(previous)}), .S(test_mode_core), .X(car_out_point_{chain}_core));")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", type=Path)
    parser.add_argument("--length", type=int, default=4, help="registers in each chain")
    parser.add_argument("--falling", type=int, default=-1, help="chain whose second register takes the inverted clock")
    arguments = parser.parse_args()
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text(netlist(arguments.length, arguments.falling))


if __name__ == "__main__":
    main()
