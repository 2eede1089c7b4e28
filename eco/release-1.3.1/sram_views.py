#!/usr/bin/env python3
# Vitrel-DEM corner ratios of the kit's small SRAM views

import argparse
import math
import os
import re
import sys

VIEWS = {
    "TT_1p8V_25C": ("typical", 1.80, 25),
    "SS_1p8V_25C": ("slow", 1.80, 25),
    "FF_1p8V_25C": ("fast", 1.80, 25),
    "TT_1p7V_25C": ("typical", 1.70, 25),
    "TT_1p9V_25C": ("typical", 1.90, 25),
    "TT_1p8V_0C": ("typical", 1.80, 0),
    "TT_1p8V_100C": ("typical", 1.80, 100),
}
SIGNOFF_CORNERS = {"ss_100C_1v60": ("slow", 1.60, 100), "ff_n40C_1v95": ("fast", 1.95, -40)}


def fail(message):
    print(f"sram_views: FAIL {message}")
    sys.exit(1)


def block(text, start):
    """Return the text inside the braces that open at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[opening + 1:position]
    fail("unbalanced braces")


def table(body, name):
    match = re.search(name + r"\s*\(\s*\w+\s*\)\s*\{\s*values\s*\((.*?)\)\s*;", body, re.S)
    if not match:
        return None
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", match.group(1))]


def read_view(path):
    """Return clock-to-dout, setup, hold and minimum pulse width tables of one view."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    figures = {}
    bus = re.search(r"bus\s*\(\s*dout1\s*\)", text)
    if not bus:
        fail(f"no dout1 bus in {path}")
    figures["clock_to_dout"] = table(block(text, bus.end()), "cell_rise")
    address = re.search(r"bus\s*\(\s*addr1\s*\)", text)
    if not address:
        fail(f"no addr1 bus in {path}")
    body = block(text, address.end())
    for kind in ("setup", "hold"):
        timing = re.search(r'timing_type\s*:\s*"?' + kind + r'_rising"?\s*;(.*?)\}\s*\}', body, re.S)
        if not timing:
            fail(f"no {kind} arc on addr1 in {path}")
        figures[kind] = table(timing.group(1) + "}", "rise_constraint")
    clock = re.search(r"pin\s*\(\s*clk1\s*\)", text)
    if not clock:
        fail(f"no clk1 pin in {path}")
    pulse = re.search(r'timing_type\s*:\s*"?min_pulse_width"?\s*;(.*?)\}\s*\}', block(text, clock.end()), re.S)
    if not pulse:
        fail(f"no minimum pulse width on clk1 in {path}")
    figures["pulse_width"] = table(pulse.group(1) + "}", "rise_constraint")
    for name, values in figures.items():
        if not values:
            fail(f"no {name} table in {path}")
    return figures


def ratios(values, reference):
    pairs = [value / base for value, base in zip(values, reference) if base != 0]
    if len(pairs) != len(reference):
        fail("tables of different sizes")
    return min(pairs), max(pairs)


def main():
    parser = argparse.ArgumentParser(description="Corner ratios of the kit's sram_1rw1r_32_256_8 views")
    parser.add_argument("lib_dir", help="folder of the kit's SRAM Liberty")
    parser.add_argument("--report", required=True, help="table for the run record")
    parser.add_argument("--factors", required=True, help="Tcl file of the combined factors for each sign-off corner")
    arguments = parser.parse_args()

    views = {}
    for name in VIEWS:
        path = os.path.join(arguments.lib_dir, f"sram_1rw1r_32_256_8_sky130_{name}.lib")
        print(f"sram_views: reading {os.path.basename(path)}")
        views[name] = read_view(path)
    typical = views["TT_1p8V_25C"]

    # Compare each view with the typical one, point by point
    lines = [f"{'view':14} {'clock-to-dout':>16} {'ratio to TT':>14} {'setup':>8} {'hold':>8} {'pulse':>8}"]
    spread = {}
    for name, figures in views.items():
        low, high = ratios(figures["clock_to_dout"], typical["clock_to_dout"])
        spread[name] = (low, high)
        lines.append(f"{name:14} {min(figures['clock_to_dout']):7.3f}..{max(figures['clock_to_dout']):<7.3f} "
                     f"{low:6.3f}..{high:<6.3f} {figures['setup'][0]:8.3f} {figures['hold'][0]:8.3f} "
                     f"{figures['pulse_width'][0]:8.4f}")
    checks_move = any(views[name][kind] != typical[kind] for name in views for kind in ("setup", "hold"))

    # Combine process, voltage and temperature as independent factors
    # Beyond the views, voltage and temperature are carried on at a constant factor a step (geometric), from the
    # view on the same side of typical.
    mean = {name: math.sqrt(low * high) for name, (low, high) in spread.items()}
    per_tenth_down = mean["TT_1p7V_25C"]
    per_tenth_up = mean["TT_1p9V_25C"]
    per_degree_up = mean["TT_1p8V_100C"] ** (1 / 75)
    per_degree_down = mean["TT_1p8V_0C"] ** (1 / 25)
    factors = {}
    for corner, (process, voltage, temperature) in SIGNOFF_CORNERS.items():
        process_factor = mean["SS_1p8V_25C"] if process == "slow" else mean["FF_1p8V_25C"]
        steps = (voltage - 1.80) / 0.10
        voltage_factor = per_tenth_down ** -steps if steps < 0 else per_tenth_up ** steps
        if temperature >= 25:
            temperature_factor = per_degree_up ** (temperature - 25)
        else:
            temperature_factor = (1 / per_degree_down) ** (temperature - 25)
        total = process_factor * voltage_factor * temperature_factor
        factors[corner] = total
        lines.append(f"{corner}: process {process_factor:.3f} x voltage {voltage_factor:.3f} x temperature "
                     f"{temperature_factor:.3f} = {total:.3f}")
    lines.append("setup and hold differ between views: " + ("yes" if checks_move else "no"))

    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    with open(arguments.factors, "w") as out:
        for corner, total in factors.items():
            out.write(f"set small_macro_factor({corner}) {total:.3f}\n")
    for line in lines:
        print(f"sram_views: {line}")


if __name__ == "__main__":
    main()
