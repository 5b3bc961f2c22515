#!/usr/bin/env python3
# ---------------------------------------------------------------
# read_results.py   SRAM deck outputs to a measurement table
# ---------------------------------------------------------------
import argparse
import csv
import json
import os
import re
import sys

SAMPLE_BEFORE_EDGE = 0.1   # ns, data is read this long before the next rising edge
DEPARTURE          = 0.1   # fraction of the supply that counts as leaving a level
MODEL_TOLERANCE    = 1e-3  # shared bitcell model cards against the kit's
MODEL_STEP         = 0.05  # V, gate sweep step of the model decks


class Failure(Exception):
    pass


# ===============================================================
# Waveforms
# ===============================================================

def read_waves(path, deck):
    """Columns of an ngspice wrdata file with one time column."""
    if not os.path.exists(path):
        raise Failure(f"{path} missing")
    with open(path) as handle:
        header = handle.readline().split()
        if not header or header[0] != "time":
            raise Failure(f"{path}: no header line")
        names = [re.sub(r"^v\((.*)\)$", r"\1", name) for name in header[1:]]
        columns = [[] for _ in range(len(header))]
        for number, line in enumerate(handle, start=2):
            words = line.split()
            if len(words) != len(header):
                raise Failure(f"{path}:{number}: {len(words)} fields, expected {len(header)}")
            try:
                values = [float(word) for word in words]
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed line")
            for column, value in zip(columns, values):
                column.append(value)
    if len(columns[0]) < 10:
        raise Failure(f"{path}: {len(columns[0])} time points")
    time = [value * 1e9 for value in columns[0]]
    waves = {name: column for name, column in zip(names, columns[1:])}
    if time[-1] < deck["stop"] - 0.01:
        raise Failure(f"{path}: ends at {time[-1]:.3f} ns, deck stops at {deck['stop']:.3f} ns")
    return time, waves


def value_at(time, wave, when):
    for index in range(1, len(time)):
        if time[index] >= when:
            span = time[index] - time[index - 1]
            share = (when - time[index - 1]) / span if span else 1.0
            return wave[index - 1] + share * (wave[index] - wave[index - 1])
    raise Failure(f"no sample at {when:.3f} ns")


def crossings(time, wave, level, start, end):
    """(time, direction) of every crossing of level between start and end."""
    found = []
    for index in range(1, len(time)):
        if time[index] < start:
            continue
        if time[index - 1] > end:
            break
        low, high = wave[index - 1], wave[index]
        if (low - level) * (high - level) < 0 or (high == level and low != level):
            when = time[index - 1] + (level - low) / (high - low) * (time[index] - time[index - 1])
            if start <= when <= end:
                found.append((when, 1 if high > low else -1))
    return found


def first_departure(time, wave, old_bit, supply, start, end):
    """First time after start at which the wave leaves its old level."""
    limit = supply * (1 - DEPARTURE) if old_bit else supply * DEPARTURE
    for when, direction in crossings(time, wave, limit, start, end):
        if (direction < 0) == bool(old_bit):
            return when
    return None


# ===============================================================
# Checks
# ===============================================================

def word_at(time, waves, port, supply, when):
    word = 0
    for bit in range(8):
        if value_at(time, waves[f"dout{port}_{bit}"], when) > supply / 2:
            word |= 1 << bit
    return word


def pulsed(time, waves, node, supply, start, end):
    return any(direction > 0 for _, direction in crossings(time, waves[node], supply / 2, start, end))


def cycle_windows(deck):
    cycles = deck["cycles"]
    for index, cycle in enumerate(cycles):
        end = cycles[index + 1]["rise"] if index + 1 < len(cycles) else cycle["rise"] + deck["period"]
        yield index, cycle, min(end, deck["stop"])


def check_cycle(time, waves, deck, cycle, end):
    """List of what went wrong in one cycle."""
    supply = deck["supply"]
    wrong = []
    sample = end - SAMPLE_BEFORE_EDGE
    for port in (0, 1):
        expect = cycle["expect"].get(f"dout{port}")
        if expect is not None:
            if not pulsed(time, waves, f"xsram.s_en{port}", supply, cycle["rise"], end):
                wrong.append(f"port {port} no sense at {cycle['rise']:.2f} ns")
            word = word_at(time, waves, port, supply, sample)
            if word != expect:
                wrong.append(f"port {port} read 0x{word:02X}, expected 0x{expect:02X} at {sample:.2f} ns")
        if cycle["expect"].get(f"idle{port}"):
            if pulsed(time, waves, f"xsram.s_en{port}", supply, cycle["rise"], end):
                wrong.append(f"port {port} sensed in a cycle without a read at {cycle['rise']:.2f} ns")
    return wrong


def read_measurements(time, waves, deck):
    """Access and old-data hold of each port, and the internal clock delay."""
    supply = deck["supply"]
    results = []
    for port in (0, 1):
        settled = None
        previous = None
        accesses = {"rise": [], "fall": []}
        holds_fall = []
        holds_rise = []
        for index, cycle, end in cycle_windows(deck):
            expect = cycle["expect"].get(f"dout{port}")
            if expect is None:
                continue
            last = {}
            for bit in range(8):
                found = crossings(time, waves[f"dout{port}_{bit}"], supply / 2, cycle["rise"], end)
                if found:
                    last[bit] = found[-1]
            if previous is not None and settled is not None:
                departures = []
                for bit in range(8):
                    old_bit = (previous >> bit) & 1
                    when = first_departure(time, waves[f"dout{port}_{bit}"], old_bit, supply, settled, end)
                    if when is not None:
                        departures.append(when)
                if not departures:
                    raise Failure(f"port {port}: old data of cycle {index - 1} never left")
                holds_fall.append(min(departures) - cycle["fall"])
                holds_rise.append(min(departures) - cycle["rise"])
            if previous is not None and previous != expect:
                for bit in range(8):
                    if ((previous ^ expect) >> bit) & 1:
                        if bit not in last:
                            raise Failure(f"port {port}: bit {bit} never switched in cycle {index}")
                        when, direction = last[bit]
                        accesses["rise" if direction > 0 else "fall"].append(when - cycle["fall"])
            settled = max(when for when, _ in last.values()) + 0.001 if last else cycle["fall"]
            previous = expect
        for edge in ("rise", "fall"):
            if not accesses[edge]:
                raise Failure(f"port {port}: no dout {edge}")
        results += [
            (port, "clk->dout rise (latest bit)", max(accesses["rise"])),
            (port, "clk->dout fall (latest bit)", max(accesses["fall"])),
            (port, "old dout held after falling edge", min(holds_fall)),
            (port, "old dout held after next rising edge", min(holds_rise)),
        ]

        # clock pin to the clock net of every input flip-flop
        cycle = deck["cycles"][3]
        rise = crossings(time, waves[f"clk{port}"], supply / 2, cycle["rise"] - 0.5, cycle["fall"])
        buffered = crossings(time, waves[f"xsram.clk_buf{port}"], supply / 2, cycle["rise"] - 0.5, cycle["fall"])
        fall = crossings(time, waves[f"clk{port}"], supply / 2, cycle["fall"] - 0.5, cycle["fall"] + deck["period"] / 2)
        buffered_fall = crossings(time, waves[f"xsram.clk_buf{port}"], supply / 2, cycle["fall"] - 0.5,
                                  cycle["fall"] + deck["period"] / 2)
        if not (rise and buffered and fall and buffered_fall):
            raise Failure(f"port {port}: clock edges not found")
        results += [
            (port, "clk pin to flip-flop clock, rise", buffered[0][0] - rise[0][0]),
            (port, "clk pin to flip-flop clock, fall", buffered_fall[0][0] - fall[0][0]),
        ]
    return results


# ===============================================================
# Decks
# ===============================================================

def run_record(build, name):
    """Exit code and wall time of a deck, and its ngspice elapsed time."""
    status = os.path.join(build, f"{name}.status")
    log = os.path.join(build, f"{name}.log")
    if not os.path.exists(status):
        raise Failure(f"{name}: not run ({status} missing)")
    match = re.match(r"exit (\d+) seconds (\d+)", open(status).read())
    if not match:
        raise Failure(f"{status}: unparsed")
    code, seconds = int(match.group(1)), int(match.group(2))
    if code == 124:
        raise Failure(f"{name}: timed out after {seconds} s")
    if code != 0:
        raise Failure(f"{name}: ngspice exit {code} after {seconds} s")
    if not os.path.exists(log):
        raise Failure(f"{log} missing")
    text = open(log, errors="replace").read()
    if f"{name} finished" not in text:
        raise Failure(f"{log}: no end of run")
    if re.search(r"^\s*Error", text, re.M) or "simulation(s) aborted" in text:
        raise Failure(f"{log}: ngspice error")
    return seconds


def model_agreement(path, deck):
    """Largest difference of the shared-card bitcell devices from the kit's."""
    if not os.path.exists(path):
        raise Failure(f"{path} missing")
    lines = open(path).read().split("\n")
    header = lines[0].split()
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        try:
            rows.append([float(word) for word in line.split()])
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line")
        if len(rows[-1]) != len(header):
            raise Failure(f"{path}:{number}: {len(rows[-1])} fields, expected {len(header)}")
    points = round(deck["supply"] / MODEL_STEP) + 1
    if len(rows) != points:
        raise Failure(f"{path}: {len(rows)} sweep points, expected {points}")
    worst = 0.0
    for index in range(len(deck["sizes"])):
        kit = header.index(f"i(vkit{index})")
        shared = header.index(f"i(vshared{index})")
        scale = max(abs(row[kit]) for row in rows)
        if scale <= 0:
            raise Failure(f"{path}: device {index} carries no current")
        worst = max(worst, max(abs(row[kit] - row[shared]) for row in rows) / scale)
    return worst


def evaluate(decks_dir, build, name):
    deck = json.load(open(os.path.join(decks_dir, f"{name}.json")))
    seconds = run_record(build, name)
    if deck["kind"] == "models":
        worst = model_agreement(os.path.join(build, f"{name}.dat"), deck)
        if worst > MODEL_TOLERANCE:
            raise Failure(f"{name}: bitcell devices differ from the kit's by {100 * worst:.3f} %")
        return [[deck["corner"], "", "bitcell devices against the kit's", "", "", name,
                 f"agree within {100 * worst:.3f} % of current"]], seconds
    time, waves = read_waves(os.path.join(build, f"{name}.dat"), deck)
    loads = "with" if deck["loads"] else "without"
    rows = []
    wrong = []
    if deck["kind"] == "read":
        for index, cycle, end in cycle_windows(deck):
            wrong += check_cycle(time, waves, deck, cycle, end)
        if wrong:
            raise Failure(f"{name}: " + "; ".join(wrong))
        for port, quantity, value in read_measurements(time, waves, deck):
            rows.append([deck["corner"], port, quantity, f"{value:.3f}", loads, name, "measured"])
    else:
        blocks = {}
        for index, cycle, end in cycle_windows(deck):
            offset = deck["offsets"][index] if index else deck["offsets"][1]
            blocks.setdefault(offset, []).extend(check_cycle(time, waves, deck, cycle, end))
        for offset, problems in blocks.items():
            status = "operation right" if not problems else "operation wrong: " + "; ".join(problems)
            rows.append([deck["corner"], "0 and 1", "every input switched before rising edge",
                         f"{offset:.3f}", loads, name, status])
    return rows, seconds


def main():
    parser = argparse.ArgumentParser(description="Measurement table of the SRAM decks.")
    parser.add_argument("--decks", default="sram/decks")
    parser.add_argument("--build", default="build/sram")
    parser.add_argument("--csv", default="sram/measurements.csv")
    arguments = parser.parse_args()

    names = open(os.path.join(arguments.decks, "decks.txt")).read().split()
    rows = []
    times = []
    failures = []
    for name in names:
        try:
            deck_rows, seconds = evaluate(arguments.decks, arguments.build, name)
            rows += deck_rows
            times.append((name, seconds))
        except Failure as failure:
            failures.append(str(failure))
            rows.append(["", "", "", "", "", name, f"failed: {failure}"])

    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["corner", "port", "quantity", "value_ns", "wire_loads", "deck", "status"])
        writer.writerows(rows)

    print(f"{'corner':8s} {'port':7s} {'quantity':40s} {'ns':>7s} {'loads':8s} {'deck':20s} status")
    for row in rows:
        print(f"{row[0]:8s} {str(row[1]):7s} {row[2]:40s} {row[3]:>7s} {row[4]:8s} {row[5]:20s} {row[6]}")
    print()
    for name, seconds in times:
        print(f"{name:20s} {seconds / 60:7.1f} min")
    if failures:
        print(f"\n{len(failures)} of {len(names)} decks failed:", file=sys.stderr)
        for failure in failures:
            print(f"  {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
