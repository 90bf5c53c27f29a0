#!/usr/bin/env python3
"""Write the lane timing sheet from the per-corner records of scripts/lane_timing.tcl."""

import argparse
import re
import sys
import textwrap

CORNERS = ["ss", "tt", "ff"]
CORNER_NAMES = {"ss": "ss, 100 C, 1.60 V", "tt": "tt, 25 C, 1.80 V", "ff": "ff, -40 C, 1.95 V"}
LANES = [0, 1, 2, 3]
DATA_BITS = [bit for bit in range(32) if bit != 30]
RX_PERIOD = 52.08
EARLIEST_CHANGE = 1.5
LATEST_CHANGE = 23.0


class SheetError(Exception):
    pass


def read_corner(path, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SheetError(f"{path}: {error.strerror}")

    record = {"bits": {}, "trees": {}, "pins": {}, "edges": {}}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        try:
            if kind == "corner":
                if fields[1] != corner:
                    raise SheetError(f"{path}: corner {fields[1]}, expected {corner}")
            elif kind in ("database", "parasitics", "constraints"):
                record[kind] = fields[1]
            elif kind == "die":
                record["die"] = [float(value) for value in fields[1:5]]
            elif kind == "bit":
                lane, bit = int(fields[1]), int(fields[2])
                values = [float(value) for value in fields[3:11]]
                record["bits"][(lane, bit)] = {
                    "setup": values[0], "setup_limit": values[1], "setup_delay": values[2],
                    "setup_insertion": values[3], "hold": values[4], "hold_limit": values[5],
                    "hold_delay": values[6], "hold_insertion": values[7],
                    "memory": fields[11] == "1", "register": fields[12]}
            elif kind == "tree":
                lane = int(fields[1])
                record["trees"][lane] = {"sinks": int(fields[2]), "earliest": float(fields[3]),
                                         "latest": float(fields[4]), "capture_earliest": float(fields[5]),
                                         "capture_latest": float(fields[6])}
            elif kind == "pin":
                record["pins"].setdefault(fields[1], []).append(
                    {"type": fields[2], "layer": fields[3], "x": float(fields[4]), "y": float(fields[5]),
                     "width": float(fields[6]), "height": float(fields[7])})
            elif kind == "edge":
                record["edges"].setdefault(fields[1], set()).add(fields[2])
            elif kind == "failures":
                record["failures"] = int(fields[1])
            else:
                raise SheetError(f"{path}:{number}: unknown record {kind}")
        except (IndexError, ValueError):
            raise SheetError(f"{path}:{number}: cannot read '{line}'")

    if record.get("failures") != 0:
        raise SheetError(f"{path}: the measurement reported failures or did not finish")
    for key in ("database", "parasitics", "die"):
        if key not in record:
            raise SheetError(f"{path}: no {key} record")
    missing = [f"lane{lane}_data[{bit}]" for lane in LANES for bit in DATA_BITS if (lane, bit) not in record["bits"]]
    if missing:
        raise SheetError(f"{path}: no timing for {', '.join(missing)}")
    if sorted(record["trees"]) != LANES:
        raise SheetError(f"{path}: lane trees {sorted(record['trees'])}, expected {LANES}")
    return record


def lane_pins(record):
    names = []
    for lane in LANES:
        names += [f"lane{lane}_data[{bit}]" for bit in range(32)] + [f"rx_clk{lane}", f"rx_rst{lane}_n"]
    rows = []
    for name in names:
        shapes = record["pins"].get(name)
        if not shapes or len(shapes) != 1:
            raise SheetError(f"pin {name}: {len(shapes or [])} shapes in the database, expected 1")
        if record["edges"].get(name) != {"west"}:
            raise SheetError(f"pin {name} is not on the west edge")
        rows.append((name, shapes[0]))
    rows.sort(key=lambda row: -row[1]["y"])
    return rows


def lane_summary(record, lane):
    bits = {bit: record["bits"][(lane, bit)] for bit in DATA_BITS}
    setup_bit = max(bits, key=lambda bit: bits[bit]["setup"])
    hold_bit = max(bits, key=lambda bit: bits[bit]["hold"])
    late_bit = min(bits, key=lambda bit: bits[bit]["setup_limit"])
    early_bit = max(bits, key=lambda bit: bits[bit]["hold_limit"])
    latest_change = RX_PERIOD + bits[late_bit]["setup_limit"]
    earliest_change = bits[early_bit]["hold_limit"]
    return {
        "setup": bits[setup_bit]["setup"], "setup_bit": setup_bit,
        "hold": bits[hold_bit]["hold"], "hold_bit": hold_bit,
        "window": bits[setup_bit]["setup"] + bits[hold_bit]["hold"],
        "earliest_change": earliest_change, "latest_change": latest_change,
        "early_margin": EARLIEST_CHANGE - earliest_change, "early_bit": early_bit,
        "late_margin": latest_change - LATEST_CHANGE, "late_bit": late_bit,
        "memory": any(bit["memory"] for bit in bits.values()),
    }


def table(widths, header, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    return lines


def sheet(records, run):
    ss = records["ss"]
    summaries = {corner: {lane: lane_summary(records[corner], lane) for lane in LANES} for corner in CORNERS}
    estimated = any(summary["memory"] for corner in CORNERS for summary in summaries[corner].values())
    mark = lambda flag: " (estimate)" if flag else ""

    out = []
    out += ["Rutile-MPA lane timing", "======================", ""]
    out += [
        "Rutile-MPA takes four monitor lanes on its west edge. Each lane is a 32-bit word bus",
        "(``laneN_data[31:0]``) with its own recovered clock ``rx_clkN`` of 52.08 ns nominal and its own",
        "active-low reset ``rx_rstN_n``. Every word is captured on the rising edge of its lane clock by a",
        "register beside the pins, and the lanes are asynchronous to each other and to the core.",
        "",
        f"This sheet is generated by ``make lane-timing`` (``scripts/lane_timing.tcl`` in OpenROAD, one corner",
        f"per session, then ``scripts/lane_timing.py``) from the routed, filled and ECO-repaired database and",
        f"the sign-off command's extracted parasitics of {run}. It is not edited by hand.",
        "",
    ]

    out += ["Word format", "-----------", ""]
    out += table([20, 25, 55], ["Bits", "Field", "Meaning"], [
        ["31", "frame marker", "1 on the first sample of every block of 512 samples"],
        ["30", "reserved", "sent as 0 and ignored, not connected to any register"],
        ["29:15", "I", "15-bit two's complement"],
        ["14:0", "Q", "15-bit two's complement"],
    ])
    out += [
        "The marker must be set on the same sample on every lane. The lanes have no handshake, so a word",
        "is sent on every rx_clkN period. Words of a lane outside the active set are not written.",
        "",
    ]

    out += ["Timing at the pins", "------------------", ""]
    out += [
        "Every time in this section is measured at the block's pins and relative to the rising edge of",
        "``rx_clkN`` at its own pin. The specification lets a word change between 1.5 ns and 23 ns after the",
        "edge that launches it, so it is stable from 29.08 ns before to 1.5 ns after the next edge, which",
        "captures it. The figures are taken from the setup and hold checks of every data bit at its",
        "capture register with the functional constraints, propagated clocks, the sign-off parasitics of",
        "the corner and the constraints' 5% early and late derates. Each pin is driven as the",
        "specification's port environment states, by a ``sky130_fd_sc_hd__buf_4``, and the driver's own",
        "delay is left out on the data and the clock pin alike.",
        "",
        "Setup is the time before the capture edge at which the data must be stable, and hold the time",
        "after it until which it must stay stable, both without uncertainty. A negative setup means that",
        "the data may still change after the edge. The needed window is their sum. The earliest and",
        "latest change are the limits on the launch-to-change time at the pins that the design accepts,",
        "with the constraints' uncertainty of 1.5 ns for setup and 50 ps for hold taken off. The margins",
        "are the distances of these limits from the specification's 1.5 ns and 23 ns. Each figure is the",
        "worst over the 31 connected bits of the lane, and the bit that sets it is given in brackets.",
        "",
    ]
    for corner in CORNERS:
        rows = []
        for lane in LANES:
            summary = summaries[corner][lane]
            rows.append([
                str(lane),
                f"{summary['setup']:.3f} [{summary['setup_bit']}]{mark(summary['memory'])}",
                f"{summary['hold']:.3f} [{summary['hold_bit']}]",
                f"{summary['window']:.3f}",
                f"{summary['earliest_change']:.3f}",
                f"{summary['latest_change']:.3f}",
                f"{summary['early_margin']:.3f} [{summary['early_bit']}]",
                f"{summary['late_margin']:.3f} [{summary['late_bit']}]",
            ])
        title = f"Corner {CORNER_NAMES[corner]}"
        out += [title, "~" * len(title), ""]
        out += table([6, 13, 13, 11, 13, 13, 15, 16], [
            "Lane", "Setup (ns)", "Hold (ns)", "Needed window (ns)", "Earliest change (ns)",
            "Latest change (ns)", "Margin at 1.5 ns (ns)", "Margin at 23 ns (ns)"], rows)

    worst_early = min((summaries[corner][lane]["early_margin"], corner, lane) for corner in CORNERS for lane in LANES)
    worst_late = min((summaries[corner][lane]["late_margin"], corner, lane) for corner in CORNERS for lane in LANES)
    out += [
        f"The smallest margin at the 1.5 ns side is {worst_early[0]:.3f} ns (lane {worst_early[2]} at {worst_early[1]}), and",
        f"the smallest at the 23 ns side is {worst_late[0]:.3f} ns (lane {worst_late[2]} at {worst_late[1]}). The input",
        "registers hold against the 1.5 ns minimum through delay on the data side, because the lane trees are",
        "short. A word that changes outside the earliest and latest change above is not captured reliably.",
        "",
    ]
    if estimated:
        out += ["Figures marked as estimates pass an SRAM, whose timing rests on its typical view only.", ""]
    else:
        out += [
            "No data or clock path of a lane input passes an SRAM, so none of these figures rests on the",
            "SRAMs' typical-only views. They rest on the extracted parasitics of one routed database and on",
            "the driver model above. Crosstalk is not included, and no figure has been measured on silicon.",
            "",
        ]

    out += ["Lane clock trees", "----------------", ""]
    out += [
        "Insertion is the clock latency from the ``rx_clkN`` pin to every register clock pin of the lane's",
        "domain, at the corner's own delays and without the derates, as the project's tree script measures",
        "it. The capture registers are the 31 input registers beside the pins. The specification's limits",
        "are an insertion of 3.0 ns and a skew of 0.5 ns.",
        "",
    ]
    rows = []
    for corner in CORNERS:
        for lane in LANES:
            tree = records[corner]["trees"][lane]
            rows.append([corner, str(lane), str(tree["sinks"]), f"{tree['latest']:.3f}",
                         f"{tree['latest'] - tree['earliest']:.3f}",
                         f"{tree['capture_earliest']:.3f} to {tree['capture_latest']:.3f}"])
    out += table([10, 8, 12, 16, 14, 30], ["Corner", "Lane", "Registers", "Insertion (ns)", "Skew (ns)",
                                            "Capture registers (ns)"], rows)

    out += ["Pins", "----", ""]
    pins = lane_pins(ss)
    layers = sorted({shape["layer"] for name, shape in pins})
    shape = pins[0][1]
    out += [
        f"Every lane pin is a {shape['width']:.2f} x {shape['height']:.2f} um rectangle on {', '.join(layers)} at the west",
        f"edge of the {ss['die'][2]:.2f} x {ss['die'][3]:.2f} um die. Each lane has its own slice of the edge, lane 0 at",
        "the top, and inside it the pin placer put every pin close to the logic that it drives, so the",
        "bits are not in sequence. The table lists the pins from north to south, with y at the centre of",
        "each pin, measured from the south edge of the die.",
        "",
    ]
    rows = [[str(position), f"``{name}``", shape["layer"], f"{shape['y']:.3f}"]
            for position, (name, shape) in enumerate(pins, 1)]
    out += table([12, 38, 20, 30], ["Position", "Pin", "Layer", "y (um)"], rows)

    out += ["Lane skew and deskew", "--------------------", ""]
    out += [
        "The lanes may arrive up to 6 words (312.48 ns) apart at the pins. The deskew holds a lane at its",
        "marker for at most 8 words, which covers that spread, one word of recovered-clock phase and the",
        "pointer crossing. If the other active lanes have not all shown a marker by then, the held lane",
        "drops its marker and hunts for the next one, so alignment is reached at the next block of 512",
        "samples. A spread of 6 words plus up to one word of recovered-clock phase leaves 3 core cycles to",
        "the hold limit, so the sender must keep the spread at 6 words or less. Each lane buffer holds 16",
        "words.",
        "",
        "Alignment is lost, and the lanes realign on their next markers, when a lane underflows, when a",
        "word is dropped by a full buffer, when a marker arrives on a sample other than the first of a",
        "block, or when the first sample of a block has no marker.",
        "",
    ]

    out += ["Lane reset", "----------", ""]
    out += [
        "Each ``rx_rstN_n`` must be held low for at least four rx periods (208.32 ns) with ``rx_clkN``",
        "running, because the reset acts only through synchronizers clocked by the lane clock and the",
        "core clock. Assertion and release both pass two flops of ``rx_clkN``, so the reset acts two to",
        "three ``rx_clkN`` edges after the pin falls, and only while the clock runs. The outputs (``irq``,",
        "``dac_valid``, the AXI valids and readies) are undefined until the clocks run with the reset held.",
        "The reset clears the lane's write side, and through a synchronizer its read side in the core.",
        "Writes resume once both sides are out of reset, and the lane then realigns on its next marker.",
        "Other lanes are not affected, but an aligned active lane that is reset underflows at its next",
        "read slot, which flags a slip, drops alignment and abandons the update in progress.",
        "",
        "The resets may be applied alone or together, in any order. A lane whose clock stops while the",
        "core is in reset cannot clear its write side. Once its clock runs again it must be given its own",
        "reset, with the clock running, before it is enabled. Until then, while it is disabled, it sets",
        "no error bit.",
        "",
    ]
    return rewrap("\n".join(out)).rstrip() + "\n"


def rewrap(text):
    blocks = []
    for block in text.split("\n\n"):
        lines = block.splitlines()
        prose = lines and not any(line.startswith((".. ", " ", "*")) or re.fullmatch(r"[=~-]+", line) for line in lines)
        if prose and not (len(lines) > 1 and re.fullmatch(r"[=~-]+", lines[1])):
            block = textwrap.fill(" ".join(lines), 100, break_on_hyphens=False, break_long_words=False)
        blocks.append(block)
    return "\n\n".join(blocks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run and commit of the database, as the sheet names them")
    parser.add_argument("--out", required=True)
    parser.add_argument("records", nargs=3, help="ss, tt and ff records, in this order")
    args = parser.parse_args()
    if not re.search(r"\S", args.run):
        print("lane_timing: no run named", file=sys.stderr)
        return 1
    try:
        records = {corner: read_corner(path, corner) for corner, path in zip(CORNERS, args.records)}
        if len({records[corner]["database"] for corner in CORNERS}) != 1:
            raise SheetError("the corners were measured on different databases")
        text = sheet(records, args.run.strip())
    except SheetError as error:
        print(f"lane_timing: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"lane_timing: {args.out} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
