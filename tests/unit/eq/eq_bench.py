#!/usr/bin/env python3
"""Unit benches of the equalizers and the snapshot, with vectors from the reference model.

    python3 tests/unit/eq/eq_bench.py [case ...] [--simulator icarus]

Cases: adapt, saturate, writes, reset, snapshot (all by default). Vectors and builds go to
build/eq/. Verilator is the default; Icarus runs the same benches four-state. Each case prints
its bench's verdict, and the script exits non-zero when any case fails.
"""

import argparse
import copy
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import rxeq_model as model  # noqa: E402

BUILD = ROOT / "build" / "eq"
HERE = Path(__file__).resolve().parent

# Pipeline offsets of the design, in cycles after the cycle that carries pair k of a block:
# symbol k reads the feedforward taps, tap 2 and tap 1 in these cycles, and its decision
# is on the ports in the last.
FFE_TAP_CYCLE = 4
DFE_TAP2_CYCLE = 8
DFE_TAP1_CYCLE = 9
DECISION_CYCLE = 13
PAIRS = model.KEPT_COUNT // 2

FIELDS = [  # name, width, from the least significant bit
    ("reset", 1), ("valid", 1), ("first", 1), ("sample0", 8), ("sample1", 8),
    ("ffe_adapt", 1), ("ffe_step", 4), ("dfe_adapt", 1), ("dfe_step", 4),
    ("ffe_write", 1), ("ffe_index", 3), ("ffe_data", 12),
    ("dfe_write", 1), ("dfe_index", 1), ("dfe_data", 10),
    ("check_ffe", 1), ("ffe_taps", 84), ("check_tap2", 1), ("tap2", 10), ("check_tap1", 1), ("tap1", 10),
    ("dec_valid", 1), ("dec_symbol", 2), ("dec_reliability", 6), ("dec_last", 1), ("last_pair", 1),
]
VECTOR_BITS = 176


def encode(fields):
    word = 0
    position = 0
    for name, width in FIELDS:
        value = fields.get(name, 0)
        word |= (value & ((1 << width) - 1)) << position
        position += width
    assert position <= VECTOR_BITS
    return "%0*x" % (VECTOR_BITS // 4, word)


def pack_taps(values, width):
    word = 0
    for i, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * i)
    return word


# sample blocks

def pam4_block(rng, noise):
    """Kept samples of a precoded PAM4 signal through a short channel, 32 LSB per precoder unit."""
    taps = (0.3, -0.12)
    precoded = [0.0, 0.0]
    received = []
    for _ in range(31):
        level = rng.choice((-3, -1, 1, 3))
        feedback = taps[0] * precoded[-1] + taps[1] * precoded[-2]
        value = level - feedback
        value = (value + 4.0) % 8.0 - 4.0
        precoded.append(value)
        received.append(value + feedback)
    samples = []
    for k in range(29):
        middle = 0.5 * (received[k] + received[k + 1]) + rng.gauss(0.0, noise)
        centre = received[k + 1] + rng.gauss(0.0, noise)
        samples += [model.sat(round(32 * middle), 8), model.sat(round(32 * centre), 8)]
    return samples


def random_block(rng):
    return [rng.randint(-128, 127) for _ in range(model.KEPT_COUNT)]


def extreme_block(rng):
    high = rng.choice((127, -128))
    return [high if rng.random() < 0.8 else -high - 1 for _ in range(model.KEPT_COUNT)]


# equalizer schedule

class Schedule:
    """A timeline of blocks, idle gaps, tap writes, control settings and resets, cycle by cycle."""

    def __init__(self):
        self.cycles = []
        self.blocks = []      # (start cycle, kept samples)
        self.writes = []      # (cycle, kind, index, value), kind 'ffe' or 'dfe'
        self.resets = []      # first cycle of each reset
        self.control = {"ffe_adapt": 0, "ffe_step": 11, "dfe_adapt": 0, "dfe_step": 11}

    def idle(self, count):
        for _ in range(count):
            self.cycles.append(dict(self.control))

    def set_control(self, **settings):
        self.control.update(settings)

    def reset(self, count=3):
        self.resets.append(len(self.cycles))
        for _ in range(count):
            self.cycles.append(dict(self.control, reset=1))

    def block(self, kept, stop=None):
        """Sends the 29 pairs of a block, or only its first `stop` pairs."""
        start = len(self.cycles)
        self.blocks.append((start, kept))
        for c in range(PAIRS if stop is None else stop):
            self.cycles.append(dict(self.control, valid=1, first=int(c == 0), sample0=kept[2 * c],
                                    sample1=kept[2 * c + 1], last_pair=int(c == PAIRS - 1)))
        return start

    def write(self, cycle, kind, index, value):
        """A tap write in a cycle that has already been laid out (a mid-block write) or in the next one."""
        while len(self.cycles) <= cycle:
            self.cycles.append(dict(self.control))
        entry = self.cycles[cycle]
        entry[kind + "_write"] = 1
        entry[kind + "_index"] = index
        entry[kind + "_data"] = value
        self.writes.append((cycle, kind, index, value))


def tap_cycle(kind, index, start, k):
    if kind == "ffe":
        return start + k + FFE_TAP_CYCLE
    return start + k + (DFE_TAP1_CYCLE if index == 0 else DFE_TAP2_CYCLE)


def expected_vectors(schedule, tail=40):
    """Runs the model symbol by symbol and fills in the expected taps and decisions. A tap write
    is applied before the first symbol that reads that tap in a later cycle, and a reset starts a
    new model and drops the writes before it."""
    schedule.idle(tail)
    cycles = schedule.cycles
    writes = sorted(schedule.writes)
    resets = list(schedule.resets)
    equalizer = model.Equalizer()
    applied = set()
    statistics = {"decisions": 0, "ffe_at_low": 0, "ffe_at_high": 0, "dfe_at_low": 0, "dfe_at_high": 0,
                  "tap_moves": 0}
    ffe_limits = (-(1 << 19), (1 << 19) - 1)
    dfe_limits = (-(1 << 17), (1 << 17) - 1)

    def write_tap(write):
        applied.add(write)
        cycle, kind, index, value = write
        if kind == "ffe":
            equalizer.write_ffe_tap(index, value)
        else:
            equalizer.write_dfe_tap(index, value)

    for start, kept in schedule.blocks:
        while resets and resets[0] <= start:
            equalizer = model.Equalizer()
            applied.update(write for write in writes if write[0] < resets[0])
            resets.pop(0)
        cut = resets[0] if resets else len(cycles)
        settings = cycles[start]
        equalizer.ffe_adapt = bool(settings["ffe_adapt"])
        equalizer.dfe_adapt = bool(settings["dfe_adapt"])
        equalizer.ffe_step = settings["ffe_step"]
        equalizer.dfe_step = settings["dfe_step"]
        equalizer.trace = []
        block_end = tap_cycle("dfe", 0, start, model.SYMBOLS_PER_BLOCK - 1)
        quiet = all(write in applied or write[0] >= block_end for write in writes)
        reference = copy.deepcopy(equalizer) if quiet else None
        decisions = []

        def expect(cycle, fields):
            if cycle <= cut:
                cycles[cycle].update(fields)

        level_1 = level_2 = 0
        for k in range(model.SYMBOLS_PER_BLOCK):
            for write in writes:
                if write not in applied and write[0] < tap_cycle(write[1], write[2], start, k):
                    write_tap(write)
            sent = k >= model.WARM_UP_SYMBOLS
            before = (equalizer.ffe_taps(), equalizer.dfe_taps())
            symbol, reliability, level = equalizer.symbol(kept[2 * k:2 * k + model.FFE_TAPS],
                                                          level_1, level_2, sent)
            level_2, level_1 = level_1, level
            if (equalizer.ffe_taps(), equalizer.dfe_taps()) != before:
                statistics["tap_moves"] += 1
            for name, limits, accumulators in (("ffe", ffe_limits, equalizer.ffe_accumulators),
                                               ("dfe", dfe_limits, equalizer.dfe_accumulators)):
                statistics[name + "_at_low"] += accumulators.count(limits[0])
                statistics[name + "_at_high"] += accumulators.count(limits[1])
            entry = equalizer.trace[-1]
            expect(tap_cycle("ffe", 0, start, k), {"check_ffe": 1, "ffe_taps": pack_taps(entry["ffe_taps"], 12)})
            expect(tap_cycle("dfe", 1, start, k), {"check_tap2": 1, "tap2": entry["dfe_taps"][1]})
            expect(tap_cycle("dfe", 0, start, k), {"check_tap1": 1, "tap1": entry["dfe_taps"][0]})
            if sent:
                last = int(k == model.SYMBOLS_PER_BLOCK - 1)
                expect(start + k + DECISION_CYCLE, {"dec_valid": 1, "dec_symbol": symbol,
                                                    "dec_reliability": reliability, "dec_last": last})
                decisions.append((symbol, reliability, last))
                statistics["decisions"] += 1

        # The loop above must be the model's own block when no write falls inside it
        if reference is not None:
            if (reference.block(kept) != decisions
                    or reference.ffe_accumulators != equalizer.ffe_accumulators
                    or reference.dfe_accumulators != equalizer.dfe_accumulators):
                raise RuntimeError("symbol loop differs from the model's block at cycle %d" % start)
            statistics["blocks_matched"] = statistics.get("blocks_matched", 0) + 1

    # Writes after the last block, then the final taps on the last cycle
    while resets:
        equalizer = model.Equalizer()
        applied.update(write for write in writes if write[0] < resets[0])
        resets.pop(0)
    for write in writes:
        if write not in applied:
            write_tap(write)
    cycles[-1].update({"check_ffe": 1, "ffe_taps": pack_taps(equalizer.ffe_taps(), 12),
                       "check_tap2": 1, "tap2": equalizer.dfe_taps()[1],
                       "check_tap1": 1, "tap1": equalizer.dfe_taps()[0]})
    return statistics


def case_adapt(rng):
    """Adaptation on with large steps, gaps from the minimum of 3 to 1,000 cycles, steps and
    adaptation changed in long gaps."""
    schedule = Schedule()
    schedule.reset()
    schedule.idle(5)
    schedule.set_control(ffe_adapt=1, ffe_step=5, dfe_adapt=1, dfe_step=3)
    gaps = [3, 3, 3, 4, 5, 6, 9, 15, 16, 17, 31, 64, 200, 1000]
    for n in range(70):
        kept = pam4_block(rng, 0.15) if n % 5 else random_block(rng)
        schedule.block(kept)
        if n in (20, 45):
            schedule.idle(60)
            schedule.set_control(ffe_step=rng.choice((2, 7, 0)), dfe_step=rng.choice((1, 6, 0)))
            schedule.idle(40)
        elif n == 30:
            schedule.idle(60)
            schedule.set_control(ffe_adapt=0)
            schedule.idle(10)
        elif n == 38:
            schedule.idle(60)
            schedule.set_control(ffe_adapt=1, dfe_adapt=0)
            schedule.idle(10)
        elif n == 42:
            schedule.idle(60)
            schedule.set_control(dfe_adapt=1)
            schedule.idle(10)
        else:
            schedule.idle(rng.choice(gaps))
    return schedule


def case_saturate(rng):
    """Steps of 0 and 1 on extreme samples, with taps written to their limits now and then, so
    that both accumulators saturate in both directions."""
    schedule = Schedule()
    schedule.reset()
    schedule.idle(2)
    schedule.set_control(ffe_adapt=1, ffe_step=0, dfe_adapt=1, dfe_step=0)
    for n in range(60):
        schedule.block(extreme_block(rng) if n % 3 else random_block(rng))
        if n == 30:
            schedule.idle(60)
            schedule.set_control(ffe_step=1, dfe_step=1)
            schedule.idle(3)
        else:
            schedule.idle(rng.choice((3, 4, 7, 40)))
        if n % 4 == 1:
            cycle = len(schedule.cycles) - 1
            schedule.write(cycle, "ffe", rng.randrange(model.FFE_TAPS), rng.choice((0x7FF, 0x800)))
            schedule.write(cycle, "dfe", rng.randrange(model.DFE_TAPS), rng.choice((0x1FF, 0x200)))
    return schedule


def case_writes(rng):
    """Tap writes while idle, in mid-block, in the same cycle as a tap tick, and in short gaps."""
    schedule = Schedule()
    schedule.reset()
    schedule.idle(4)
    schedule.set_control(ffe_adapt=1, ffe_step=4, dfe_adapt=1, dfe_step=2)
    for n in range(40):
        start = schedule.block(pam4_block(rng, 0.2))
        for _ in range(rng.randint(0, 4)):
            kind = rng.choice(("ffe", "dfe"))
            index = rng.randrange(model.FFE_TAPS if kind == "ffe" else model.DFE_TAPS)
            value = rng.randrange(1 << (12 if kind == "ffe" else 10))
            cycle = start + rng.randrange(0, PAIRS + 14)
            if all(w[0] != cycle or w[1] != kind for w in schedule.writes):
                schedule.write(cycle, kind, index, value)
        schedule.idle(rng.choice((3, 4, 5, 20)))
    schedule.idle(50)
    for index in range(model.FFE_TAPS):
        schedule.write(len(schedule.cycles), "ffe", index, rng.randrange(1 << 12))
    schedule.write(len(schedule.cycles), "dfe", 0, 0x1FF)
    schedule.write(len(schedule.cycles), "dfe", 1, 0x200)
    schedule.idle(2)
    return schedule


def case_reset(rng):
    """Resets in mid-block, in a gap and just before a block, then traffic again from reset values."""
    schedule = Schedule()
    schedule.reset()
    schedule.idle(3)
    schedule.set_control(ffe_adapt=1, ffe_step=3, dfe_adapt=1, dfe_step=2)
    for n in range(30):
        if n in (8, 19):
            schedule.block(pam4_block(rng, 0.1), stop=rng.randint(5, 25))
            schedule.reset(rng.choice((1, 4)))
            schedule.idle(2)
        elif n == 13:
            schedule.block(pam4_block(rng, 0.1))
            schedule.idle(12)
            schedule.reset(2)
            schedule.idle(3)
        else:
            schedule.block(pam4_block(rng, 0.1))
            schedule.idle(rng.choice((3, 5, 8)))
    return schedule


# snapshot schedule

SNAPSHOT_FIELDS = [
    ("reset", 1), ("valid", 1), ("first", 1), ("sample0", 8), ("sample1", 8), ("arm", 1),
    ("read", 1), ("address", 8), ("busy", 1), ("done", 1), ("read_done", 1), ("read_error", 1),
    ("check_data", 1), ("data", 32),
]
SNAPSHOT_BITS = 68
READ_CYCLES = 3


def encode_snapshot(fields):
    word = 0
    position = 0
    for name, width in SNAPSHOT_FIELDS:
        word |= (fields.get(name, 0) & ((1 << width) - 1)) << position
        position += width
    assert position <= SNAPSHOT_BITS
    return "%0*x" % (SNAPSHOT_BITS // 4, word)


def case_snapshot(rng):
    """Arms in a gap, in mid-block, in the cycle of a first pair, in the cycle of a capture's last
    pair and in the cycle of its last write; reads while busy and after each capture; gaps of 3
    and more. Expected busy and done follow the design's timing: busy from the cycle after the
    arm to the cycle after the last word's write, done from then on until the next arm."""
    cycles = []
    blocks = []
    arms = []
    state = {"waiting": False, "capturing": False, "count": 0, "arm_next": False}
    late_arms = {0: "last", 2: "after"}

    def emit(entry):
        if state["arm_next"]:
            entry["arm"] = 1
            state["arm_next"] = False
        take = entry.get("valid") and (state["capturing"] or (state["waiting"] and entry.get("first")))
        if take and state["count"] == 511 and not entry.get("arm"):
            late = late_arms.pop(len(arms) - 1, None)
            if late == "last":
                entry["arm"] = 1
            elif late == "after":
                state["arm_next"] = True
        if entry.get("arm"):
            arms.append(len(cycles))
            state.update(waiting=True, capturing=False, count=0)
        elif take:
            state["waiting"] = False
            state["count"] += 1
            state["capturing"] = state["count"] != 512
        cycles.append(entry)

    def idle(count):
        for _ in range(count):
            emit({})

    cycles.extend([{"reset": 1}] * 3)
    idle(4)
    plan = {1: "gap", 40: "gap", 84: "mid", 86: "first", 87: "mid"}
    for n in range(108):
        when = plan.get(n)
        if when == "gap":
            emit({"arm": 1})
        start = len(cycles)
        kept = random_block(rng)
        blocks.append((start, kept))
        for c in range(PAIRS):
            entry = {"valid": 1, "first": int(c == 0), "sample0": kept[2 * c], "sample1": kept[2 * c + 1]}
            if (when == "mid" and c == 11) or (when == "first" and c == 0):
                entry["arm"] = 1
            emit(entry)
        idle(rng.choice((3, 3, 4, 9)))
    idle(20)
    if late_arms:
        raise RuntimeError("snapshot plan left arms out: %s" % late_arms)

    # Model: each arm restarts, the capture takes the blocks that start after it
    captures = []
    for a, arm in enumerate(arms):
        following = arms[a + 1] if a + 1 < len(arms) else None
        snapshot = model.Snapshot()
        snapshot.arm()
        last_pair = None
        for start, kept in blocks:
            if start > arm and snapshot.busy and (following is None or start < following):
                taken = len(snapshot.samples)
                snapshot.block(kept)
                if snapshot.done:
                    last_pair = start + (model.SNAPSHOT_SAMPLES - taken) // 2 - 1
        if following is not None and last_pair is not None and last_pair + 1 >= following:
            last_pair = None
        captures.append((arm, following, snapshot, last_pair))

    busy = [0] * len(cycles)
    done = [0] * len(cycles)
    words = [None] * len(cycles)
    for arm, following, snapshot, last_pair in captures:
        end = following + 1 if following is not None else len(cycles)
        finish = last_pair + 2 if last_pair is not None else end
        for cycle in range(arm + 1, min(finish, end)):
            busy[cycle] = 1
        if last_pair is not None:
            for cycle in range(finish, end):
                done[cycle] = 1
                words[cycle] = snapshot.words

    # Window reads: a few while busy, a sweep after each completed capture
    reads = []
    for cycle in range(10, len(cycles) - 10, 37):
        reads.append((cycle, rng.randrange(256)))
    for arm, following, snapshot, last_pair in captures:
        if last_pair is not None:
            first_free = last_pair + 2
            for offset, address in enumerate(range(0, 256, 5)):
                cycle = first_free + 2 * offset
                if following is None or cycle + READ_CYCLES < following:
                    reads.append((cycle, address))
    reads = sorted({cycle: address for cycle, address in reads}.items())
    pending = {}
    for cycle, address in reads:
        if cycle + READ_CYCLES >= len(cycles) or any(abs(cycle - other) < 1 for other in pending):
            continue
        cycles[cycle]["read"] = 1
        cycles[cycle]["address"] = address
        result = cycles[cycle + READ_CYCLES]
        result["read_done"] = 1
        if busy[cycle]:
            result["read_error"] = 1
            result["check_data"] = 1
            result["data"] = 0
        elif words[cycle] is not None:
            result["check_data"] = 1
            result["data"] = words[cycle][address]
        pending[cycle] = address
    for cycle, entry in enumerate(cycles):
        entry["busy"] = busy[cycle]
        entry["done"] = done[cycle]
    completed = sum(1 for capture in captures if capture[3] is not None)
    return cycles, {"arms": len(arms), "captures": completed, "reads": len(pending)}


# runs

EQUALIZER_SOURCES = [ROOT / "rtl" / "rxeq_lms_update.sv", ROOT / "rtl" / "rxeq_lms_history.sv",
                     ROOT / "rtl" / "rxeq_ffe.sv", ROOT / "rtl" / "rxeq_dfe.sv", HERE / "eq_tb.sv"]
SNAPSHOT_SOURCES = [ROOT / "rtl" / "rxeq_snapshot.sv", HERE / "sram_1p_256x32_standin.sv", HERE / "snapshot_tb.sv"]


def build(simulator, top, sources):
    """Builds a bench; returns the command that runs it."""
    if simulator == "icarus":
        image = BUILD / (top + ".vvp")
        subprocess.run(["iverilog", "-g2012", "-s", top, "-o", str(image)] + [str(s) for s in sources],
                       check=True, stderr=subprocess.DEVNULL)
        return ["vvp", "-n", str(image)]
    directory = BUILD / ("obj_" + top)
    subprocess.run(["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-TIMESCALEMOD",
                    "--top-module", top, "-Mdir", str(directory), "-o", top] + [str(s) for s in sources],
                   check=True, stdout=subprocess.DEVNULL)
    return [str(directory / top)]


def run(command, vectors, count):
    result = subprocess.run(command + ["+vectors=" + str(vectors), "+cycles=%d" % count],
                            capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    lines = [line.strip() for line in output.splitlines()]
    return output, result.returncode == 0 and "BENCH PASS" in lines and "BENCH FAIL" not in output


CASES = {"adapt": case_adapt, "saturate": case_saturate, "writes": case_writes, "reset": case_reset,
         "snapshot": case_snapshot}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cases", nargs="*", metavar="case")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error("unknown case %s; the cases are %s" % (", ".join(unknown), ", ".join(CASES)))
    BUILD.mkdir(parents=True, exist_ok=True)
    benches = {}
    failed = []
    for name in names:
        rng = random.Random("rxeq-eq-" + name)
        if name == "snapshot":
            top, sources = "snapshot_tb", SNAPSHOT_SOURCES
            cycles, statistics = case_snapshot(rng)
            lines = [encode_snapshot(entry) for entry in cycles]
        else:
            top, sources = "eq_tb", EQUALIZER_SOURCES
            schedule = CASES[name](rng)
            statistics = expected_vectors(schedule)
            lines = [encode(entry) for entry in schedule.cycles]
        if top not in benches:
            benches[top] = build(arguments.simulator, top, sources)
        vectors = BUILD / (name + ".hex")
        vectors.write_text("".join(line + "\n" for line in lines))
        output, passed = run(benches[top], vectors, len(lines))
        print("== %s %s" % (name, " ".join("%s=%s" % item for item in sorted(statistics.items()))))
        print("\n".join(line for line in output.splitlines() if not line.startswith("- ")))
        if not passed:
            failed.append(name)
    print("%d passed, %d failed" % (len(names) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
