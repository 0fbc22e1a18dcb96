"""Writes interface Liberty views of wfp_chip at the slow, typical and fast corners for the view check.

Generator of test inputs: its output goes to the folder given by --out and is not committed.
The views hold every interface arc that the view check asks for, in the layout that OpenSTA's
write_timing_model gives. With --fast-as-slow the fast view keeps the fast corner's header but the
slow corner's clock-to-output delays, as a fast view written in a session with the slow corner
loaded as well comes out; the view check must then fail on the corners' order.
"""
import argparse
from pathlib import Path

CORNERS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
# clock-to-output at the least load, and setup and hold, in ns, by corner
DELAY = {"slow": 7.56, "typ": 4.66, "fast": 3.20}
SETUP = {"slow": 1.90, "typ": 1.20, "fast": 0.80}
HOLD = {"slow": -0.60, "typ": -0.40, "fast": -0.25}
LOADS = "2.00000,  6.00000,  14.00000,  18.00000,  24.00000,  30.00000"
SLOPES = [0.0, 0.08, 0.20, 0.25, 0.33, 0.40]


def table(group, base):
    values = ",".join(f"{base * (1 + slope):.5f}" for slope in SLOPES)
    return [f"        {group}(template_1) {{", f"          index_1(\"{LOADS}\");",
            f"          values(\"{values}\");", "        }"]


def output_pin(name, clock, delay):
    lines = [f"    pin(\"{name}\") {{", "      direction : output;", "      capacitance : 0.0000;", "      timing() {",
             f"        related_pin : \"{clock}\";", "        timing_type : rising_edge;"]
    for group, base in (("cell_rise", delay), ("rise_transition", delay / 6), ("cell_fall", delay * 0.98),
                        ("fall_transition", delay / 5)):
        lines += table(group, base)
    return lines + ["      }", "    }"]


def input_pin(name, clock, corner):
    lines = [f"    pin(\"{name}\") {{", "      direction : input;", "      capacitance : 0.0100;"]
    for kind, value in (("setup_rising", SETUP[corner]), ("hold_rising", HOLD[corner])):
        lines += ["      timing() {", f"        related_pin : \"{clock}\";", f"        timing_type : {kind};"]
        for group in ("rise_constraint", "fall_constraint"):
            lines += [f"        {group}(scalar) {{", f"          values(\"{value:.5f}\");", "        }"]
        lines += ["      }"]
    return lines + ["    }"]


def bus(name, pins):
    lines = [f"    bus(\"{name}\") {{", f"      bus_type : {name};"]
    lines += ["  " + line for line in pins]
    return lines + ["    }"]


def liberty(corner, delay_corner):
    voltage, temperature = CORNERS[corner]
    delay = DELAY[delay_corner]
    lines = ["library (wfp_chip) {", "  delay_model                    : table_lookup;",
             "  capacitive_load_unit (1,pF);", "  time_unit                      : \"1ns\";",
             "  voltage_unit                   : \"1v\";", "  current_unit                   : \"1uA\";",
             "  leakage_power_unit             : 1pW;", "  pulling_resistance_unit        : \"1kohm\";",
             "  nom_process                    : 1.0;", f"  nom_temperature                : {temperature};",
             f"  nom_voltage                    : {voltage:.2f};", "  lu_table_template(template_1) {",
             "    variable_1 : total_output_net_capacitance;", f"    index_1(\"{LOADS}\");", "  }"]
    for name in ("dig_data", "out_data"):
        lines += [f"  type (\"{name}\") {{", "    base_type : array;", "    data_type : bit;", "    bit_width : 16;",
                  "    bit_from : 15;", "    bit_to : 0;", "  }"]
    lines += ["  cell (\"wfp_chip\") {", "    area : 1.0;", "    is_macro_cell : true;"]
    for clock in ("core_clk", "dig_clk", "spi_sclk"):
        lines += [f"    pin(\"{clock}\") {{", "      direction : input;", "      clock : true;",
                  "      capacitance : 0.2399;", "    }"]
    lines += bus("dig_data", sum((input_pin(f"dig_data[{bit}]", "dig_clk", corner) for bit in range(16)), []))
    lines += bus("out_data", sum((output_pin(f"out_data[{bit}]", "dig_clk", delay + 0.01 * bit) for bit in range(16)), []))
    for name in ("out_valid", "dig_gate", "out_clk"):
        lines += output_pin(name, "dig_clk", delay)
    lines += output_pin("spi_miso", "spi_sclk", delay * 1.2)
    for name in ("spi_mosi", "spi_cs_n"):
        lines += input_pin(name, "spi_sclk", corner)
    return "\n".join(lines + ["  }", "}"]) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder for wfp_chip_CORNER.lib")
    parser.add_argument("--fast-as-slow", action="store_true", help="the fast view with the slow corner's delays")
    options = parser.parse_args()
    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    for corner in CORNERS:
        delays = "slow" if corner == "fast" and options.fast_as_slow else corner
        (out / f"wfp_chip_{corner}.lib").write_text(liberty(corner, delays))


main()
