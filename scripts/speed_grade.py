#!/usr/bin/env python3
"""Group the setup endpoints of a timing table by stage of the pipeline, by
unit and by port interface, and print the tables as reStructuredText.

    scripts/speed_grade.py TABLE.tsv [--before TABLE.tsv] [--period-ps 769]

TABLE.tsv is written by flow/speed_grade.tcl. With --before, each group also
gives its worst slack in the earlier table, so that a measure's gain can be
read line by line.
"""

import argparse
import csv
import re
import sys
from collections import OrderedDict

# Stage of the specification's pipeline table closed by the capture register,
# in table order, then the groups outside the K read to p pipeline.
STAGES = [
    ("clock gate enables", r"_gate\.u_cell$"),
    ("0 to 3, K read", r"u_kv_buffer\.(macro_address|macro_enable|rank_select)|u_kv_buffer\.g_rank\[\d\]\.g_half\[\d\]\.u_k\.u_macro/(addr_in|ce_in|we_in)"),
    ("+1, k register", r"u_qk\.k_operand"),
    ("+2, significand product", r"u_qk\.product"),
    ("+3, alignment", r"u_qk\.aligned"),
    ("4 to 7, lane sum", r"u_qk\.lane_sum"),
    ("8 to 10, carry-save reduction", r"u_reduce\.(half|group|total)_(sum|carry)"),
    ("11, carry-propagate add", r"u_reduce\.(magnitude|negative)"),
    ("12 to 13, FP32 conversion", r"u_reduce\.(u_convert\.|score\[|score_)"),
    ("14 to 15, bias add", r"u_softmax\.(u_add\.|x1_|bias|distance|normal_|expect_first)"),
    ("16 to 17, multiply by log2(e)", r"u_softmax\.(u_scale\.|x_)"),
    ("18, ceiling and fraction", r"u_softmax\.(ceiling|below_ceiling)"),
    ("19, running max and table", r"u_softmax\.(running_max|final_max|increase|drop|interpolation)"),
    ("20, interpolation and shift", r"u_softmax\.(probability)"),
    ("21 to 22, broadcast", r"u_softmax\.(p\[|p_|shift|hold|fresh|running_sum|row_)|u_pv\.(p_operand|shift_operand)"),
    ("V read and v register", r"u_kv_buffer\.(delay_|g_rank\[\d\]\.g_half\[\d\]\.u_v\.)|u_pv\.v_operand"),
    ("PV product", r"u_pv\.product"),
    ("PV accumulate", r"u_pv\.(accumulator|update_rescaled)"),
    ("lane control", r"u_qk\.(stage_|q_active|load_)|u_pv\.(update_|key_|rank|drain_load|drain_index|output_load)|u_reduce\.key_|u_softmax\.(stage_|key_)"),
    ("query load and norm", r"u_q_buffer\.|u_qk\.q_bank"),
    ("bound test and scheduling", r"u_sched\."),
    ("fill", r"u_kv_buffer\."),
    ("drain and partial out", r"u_pv\.drain|u_partial\."),
    ("control registers and resets", r"u_regs\.|u_ctl_gate|rst_ctl|rst_core|phase_registered|ctl_enable_last"),
    ("output ports", r"^[a-z_]+(\[\d+\])?$"),
]

UNITS = [
    ("qk_lane", r"^g_slice\[\d+\]\.u_qk\."),
    ("pv_lane", r"^g_slice\[\d+\]\.u_pv\."),
    ("score_reduce", r"^u_reduce\."),
    ("softmax_unit", r"^u_softmax\."),
    ("kv_buffer", r"^u_kv_buffer\."),
    ("q_buffer", r"^u_q_buffer\."),
    ("tile_sched", r"^u_sched\."),
    ("partial_out", r"^u_partial\."),
    ("axil_regs", r"^(u_regs\.|u_ctl_gate\.|rst_ctl)"),
    ("tile top", r"^(rst_core|phase_registered|ctl_)"),
    ("output ports", r"^[a-z_]+(\[\d+\])?$"),
]

INTERFACES = [
    ("query in (``q_``)", r"^q_"),
    ("KV fill (``kv_``)", r"^kv_"),
    ("descriptors (``desc_``)", r"^desc_"),
    ("fetch requests (``fetch_``)", r"^fetch_"),
    ("partials out (``part_``)", r"^part_"),
    ("control registers (``s_axi_``, ``ctl_rst_n``)", r"^(s_axi_|ctl_rst_n)"),
    ("resets, phase and scan", r"^(rst_n|ctl_phase|scan_)"),
]

COLUMNS = ["endpoint", "startpoint", "launch_clock", "capture_clock", "slack_ps", "arrival_ps",
           "required_ps", "launch_clock_ps", "capture_clock_ps", "setup_ps", "cell_ps", "wire_ps",
           "start_end_um", "path_um", "levels"]


def read_table(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            sys.exit(f"speed_grade: {path} has columns {reader.fieldnames}, expected {COLUMNS}")
        rows = []
        for number, row in enumerate(reader, start=2):
            try:
                for key in COLUMNS[4:]:
                    row[key] = float(row[key])
            except ValueError:
                sys.exit(f"speed_grade: {path} line {number} does not parse: {row}")
            rows.append(row)
    if not rows:
        sys.exit(f"speed_grade: {path} holds no endpoints")
    return rows


def register(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin and "u_macro/" not in pin else pin


def classify(name, table, what):
    for label, pattern in table:
        if re.search(pattern, name):
            return label
    sys.exit(f"speed_grade: no {what} for {name}")


def port_of(row):
    for pin in (row["startpoint"], row["endpoint"]):
        if "/" not in pin:
            return re.sub(r"\[\d+\]$", "", pin)
    return None


def groups(rows):
    by_stage = OrderedDict((label, []) for label, _ in STAGES)
    by_unit = OrderedDict((label, []) for label, _ in UNITS)
    by_interface = OrderedDict((label, []) for label, _ in INTERFACES)
    for row in rows:
        end = register(row["endpoint"])
        by_stage[classify(end, STAGES, "stage")].append(row)
        by_unit[classify(end, UNITS, "unit")].append(row)
        port = port_of(row)
        if port is not None:
            by_interface[classify(port, INTERFACES, "interface")].append(row)
    return by_stage, by_unit, by_interface


def summary(rows):
    failing = [row for row in rows if row["slack_ps"] < 0]
    worst = min(rows, key=lambda row: row["slack_ps"])
    return len(rows), len(failing), worst, sum(row["slack_ps"] for row in failing)


def table(title, header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = "  ".join("=" * width for width in widths)
    out = [title, "~" * len(title), "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for line in lines:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())
    out += [rule, ""]
    print("\n".join(out))


def group_table(title, grouped, before):
    header = ["group", "endpoints", "failing", "worst (ps)", "TNS (ps)"]
    if before:
        header.append("worst before (ps)")
    lines = []
    for label, rows in grouped.items():
        if not rows:
            continue
        count, failing, worst, tns = summary(rows)
        line = [label, count, failing, f"{worst['slack_ps']:.1f}", f"{tns:.1f}"]
        if before:
            earlier = before.get(label)
            line.append(f"{summary(earlier)[2]['slack_ps']:.1f}" if earlier else "-")
        lines.append(line)
    table(title, header, lines)


def worst_paths(title, grouped):
    header = ["group", "slack", "cell", "wire", "levels", "length (um)", "launch clock", "capture clock",
              "setup", "startpoint", "endpoint"]
    lines = []
    for label, rows in grouped.items():
        if not rows:
            continue
        worst = summary(rows)[2]
        lines.append([label, f"{worst['slack_ps']:.1f}", f"{worst['cell_ps']:.1f}", f"{worst['wire_ps']:.1f}",
                      int(worst["levels"]), f"{worst['path_um']:.0f} ({worst['start_end_um']:.0f})",
                      f"{worst['launch_clock_ps']:.1f}", f"{worst['capture_clock_ps']:.1f}",
                      f"{worst['setup_ps']:.1f}", worst["startpoint"], worst["endpoint"]])
    table(title, header, lines)


def histogram(rows):
    edges = [-50, -40, -30, -20, -10, 0, 10, 20, 30, 40, 50, 100]
    counts = [0] * (len(edges) + 1)
    for row in rows:
        slack = row["slack_ps"]
        index = sum(1 for edge in edges if slack >= edge)
        counts[index] += 1
    labels = [f"below {edges[0]}"] + [f"{low} to {high}" for low, high in zip(edges, edges[1:])] + [f"{edges[-1]} and over"]
    table("Setup slack histogram, ps", ["slack (ps)", "endpoints"],
          [[label, count] for label, count in zip(labels, counts)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--before")
    parser.add_argument("--period-ps", type=float, default=769.0)
    options = parser.parse_args()

    rows = read_table(options.table)
    count, failing, worst, tns = summary(rows)
    print(f"speed_grade: {count} endpoints, {failing} failing, worst {worst['slack_ps']:.1f} ps, "
          f"TNS {tns:.1f} ps, the worst path alone met at {options.period_ps - min(0.0, worst['slack_ps']):.0f} ps\n")
    by_stage, by_unit, by_interface = groups(rows)
    earlier = None
    if options.before:
        earlier = groups(read_table(options.before))
    group_table("By stage", by_stage, earlier[0] if earlier else None)
    group_table("By unit", by_unit, earlier[1] if earlier else None)
    group_table("By port interface", by_interface, earlier[2] if earlier else None)
    histogram(rows)
    worst_paths("Worst path of each stage, ps", by_stage)
    worst_paths("Worst path of each unit, ps", by_unit)
    worst_paths("Worst path of each port interface, ps", by_interface)


if __name__ == "__main__":
    main()
