#!/usr/bin/env python3
# =============================================================================
# rate_model.py -- bank load, grant queue overflow and completion loop
# =============================================================================

import argparse
import math
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------- design
BANKS = 16
GRANT_CREDITS = 16
DEEP_CREDITS = 32
ENTRY_GRANTS = 4
COMPLETION_POOL = 8
OTHER_CAP = 3
WORKLOADS = ("random", "spread")
KINDS = ("grant", "pop", "evict", "bounce", "complete", "setup", "probe", "resend")
OTHER_KINDS = KINDS[1:]

# SRAM A reads, SRAM B reads, SRAM A writes, SRAM B writes, engine cycles
ACCESS_12 = {kind: (1, 1, 1, 0, 2) for kind in KINDS}
ACCESS_12["setup"] = (1, 1, 1, 1, 2)
ACCESS_13 = dict(ACCESS_12)
ACCESS_13["complete"] = (0, 0, 1, 0, 1)

BUILT_URGENT = 12
BUILT_WRITEBACKS = 6

SHARE_CAP = 0.3
TARGET_MISSES = 0.05
TARGET_WINDOWS = 1600

# Completion credit loop, one row a register stage: the edge after the final
# pop P and what loads there.
LOOP_12 = (
    (0, "final pop, transmit register (S9), list credit taken"),
    (1, "output station (S10)"),
    (2, "output queue head, desc_valid (S11)"),
    (3, "descriptor transfers, COMPLETE write-back registered"),
    (4, "write-back station of the bank's row"),
    (5, "bank write-back queue"),
    (6, "bank engine reads SRAM A and B (earliest)"),
    (7, "bank writes SRAM A, bank completion register"),
    (8, "completion merge, store write"),
    (9, "completion output register, cmpl_valid"),
    (10, "completion transfers, credit return registered"),
    (11, "list credit count"),
    (12, "credit usable by a final pop"),
)
LOOP_13 = (
    (0, "final pop, transmit register (S9), list credit taken"),
    (1, "output station (S10)"),
    (2, "output queue head, desc_valid (S11)"),
    (3, "descriptor transfers, completion registered at transmit"),
    (4, "completion store write"),
    (5, "completion output register, cmpl_valid"),
    (6, "completion transfers, credit return registered"),
    (7, "list credit count"),
    (8, "credit usable by a final pop"),
)


class InputError(Exception):
    pass


# ============================================================================
# Input file
# ============================================================================
def parse_number(text, where, kind=float):
    try:
        value = kind(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number")
    if value < 0 or (isinstance(value, float) and not math.isfinite(value)):
        raise InputError(f"{where}: '{text}' is out of range")
    return value


def parse_pairs(words, where, fields):
    rows = []
    for word in words:
        parts = word.split(":")
        if len(parts) != fields:
            raise InputError(f"{where}: '{word}' needs {fields} fields separated by ':'")
        rows.append(tuple(parse_number(part, where) for part in parts))
    return rows


def read_inputs(path):
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")

    data = {"source": None, "window": None, "record": None}
    for workload in WORKLOADS:
        data[workload] = {"observed": None, "cycles": None, "ops": None, "grantable": [],
                          "share": [], "outstanding": None, "loop": None}

    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        words = text.split()
        field = words[0]
        if field == "source":
            if len(words) < 2:
                raise InputError(f"{where}: source names no run")
            data["source"] = " ".join(words[1:])
            continue
        if field == "window":
            if len(words) != 2:
                raise InputError(f"{where}: window takes one value")
            data["window"] = parse_number(words[1], where, int)
            continue
        if field == "record":
            if len(words) != 4:
                raise InputError(f"{where}: record takes windows and the held windows of 1.2 and 1.1")
            data["record"] = tuple(parse_number(word, where, int) for word in words[1:])
            continue

        if len(words) < 3 or words[1] not in WORKLOADS:
            raise InputError(f"{where}: '{field}' needs a workload (random or spread) and values")
        entry = data[words[1]]
        values = words[2:]
        if field == "observed":
            if len(values) != 2:
                raise InputError(f"{where}: observed takes windows and held windows")
            entry["observed"] = tuple(parse_number(word, where, int) for word in values)
        elif field == "cycles":
            if len(values) != 1:
                raise InputError(f"{where}: cycles takes one value")
            entry["cycles"] = parse_number(values[0], where, int)
        elif field == "ops":
            counts = {}
            for word in values:
                name, _, count = word.partition("=")
                if name not in KINDS or not count:
                    raise InputError(f"{where}: '{word}' is not kind=count")
                counts[name] = parse_number(count, where, int)
            missing = [kind for kind in KINDS if kind not in counts]
            if missing:
                raise InputError(f"{where}: ops lacks {', '.join(missing)}")
            entry["ops"] = counts
        elif field == "grantable":
            entry["grantable"] += parse_pairs(values, where, 2)
        elif field == "share":
            entry["share"] += parse_pairs(values, where, 5)
        elif field == "outstanding":
            pairs = parse_pairs(values, where, 2)
            if [int(level) for level, _ in pairs] != list(range(GRANT_CREDITS + 1)):
                raise InputError(f"{where}: outstanding needs levels 0 to {GRANT_CREDITS} in order")
            entry["outstanding"] = [count for _, count in pairs]
        elif field == "loop":
            entry["loop"] = parse_pairs(values, where, 2)
        else:
            raise InputError(f"{where}: unknown field '{field}'")

    for field in ("source", "window", "record"):
        if data[field] is None:
            raise InputError(f"{path}: field '{field}' is missing")
    for workload in WORKLOADS:
        for field, value in data[workload].items():
            if value is None or value == []:
                raise InputError(f"{path}: field '{field} {workload}' is missing")
        entry = data[workload]
        if entry["cycles"] == 0:
            raise InputError(f"{path}: cycles {workload} is zero")

        # Every table covers every measured cycle
        bank_cycles = entry["cycles"] * BANKS
        sums = (("grantable", sum(cycles for _, cycles in entry["grantable"]), entry["cycles"]),
                ("share", sum(row[1] for row in entry["share"]), bank_cycles),
                ("outstanding", sum(entry["outstanding"]), bank_cycles))
        for field, found, expected in sums:
            if found != expected:
                raise InputError(f"{path}: {field} {workload} covers {int(found)} cycles, not {int(expected)}")
    return data


# ============================================================================
# Extraction from the probe logs
# ============================================================================
def extract(out_path, source, logs):
    totals = {workload: defaultdict(float) for workload in WORKLOADS}
    for workload, paths in logs.items():
        pool = totals[workload]
        for path in paths:
            try:
                with open(path) as handle:
                    text = handle.read()
            except OSError as error:
                raise InputError(f"{path}: {error.strerror}")
            if "RATE cycles" not in text:
                raise InputError(f"{path}: no RATE lines")
            for match in re.finditer(r"^RATE cycles (\d+) grants (\d+)$", text, re.M):
                pool["cycles"] += int(match.group(1))
            match = re.search(r"^RATE ops (.*)$", text, re.M)
            if not match or not re.search(r"^RATE finals \d+$", text, re.M):
                raise InputError(f"{path}: no RATE ops or RATE finals line")
            for name, count in re.findall(r"(\w+) (\d+)", match.group(1)):
                pool["ops " + name] += int(count)
            for count, value in re.findall(r"^RATE total (\d+) (\d+)$", text, re.M):
                pool[("grantable", int(count))] += int(value)
            for share, total, cycles, grants, other in re.findall(
                    r"^RATE joint (\d+) (\d+) (\d+) (\d+) (\d+)$", text, re.M):
                fraction = int(share) / (int(total) + 1.5)
                low = math.floor(fraction / 0.005) * 0.005
                pool[("share", round(low, 3), "cycles")] += int(cycles)
                pool[("share", round(low, 3), "grants")] += int(grants)
                pool[("share", round(low, 3), "other")] += int(other)
                pool[("share", round(low, 3), "messages")] += int(share) * int(cycles)
            for match in re.finditer(r"^RATE share (\d+) (\d+) (\d+)((?: \d+)+)$", text, re.M):
                for level, count in enumerate(match.group(4).split()):
                    pool[("outstanding", level)] += int(count)
            for delta, count in re.findall(r"^RATE loop (\d+) (\d+)$", text, re.M):
                pool[("loop", int(delta))] += int(count)
            windows = re.findall(r"^workload seed \d+: \d+ cycles, .* held by ready (\d+) ", text, re.M)
            if not windows:
                raise InputError(f"{path}: no workload seed lines")
            pool["windows"] += len(windows)
            pool["held"] += sum(1 for held in windows if int(held) > 0)

    lines = [
        "# " + "=" * 77,
        "# rate_inputs.txt -- measured workload statistics for the rate model",
        "# " + "=" * 77,
        "# Generated by scripts/rate_model.py --extract from the rate probe logs of",
        "# the run named below. Counts are pooled over the list sizes of that run.",
        "#",
        "# record       windows of the run record Queue peaks and rate of release 1.2",
        "#              and those that held a lane in releases 1.2 and 1.1",
        "# observed     windows of the probe run and those that held a lane",
        "# ops          bank operations started, by kind",
        "# grantable    grantable messages in all banks : cycles",
        "# share        bank's share of grantable messages, bin of 0.005 : bank-cycles :",
        "#              grants : other operations : sum of the bank's grantable messages",
        "# outstanding  grant credits taken : bank-cycles",
        "# loop         edges from a final pop to its completion's transfer : final pops",
        "",
        f"source     {source}",
        "window     10000",
        "record     1600 2 3",
        "",
    ]
    for workload in WORKLOADS:
        pool = totals[workload]
        lines.append(f"# ---------------------------------------------------------------- {workload}")
        lines.append(f"observed   {workload} {int(pool['windows'])} {int(pool['held'])}")
        lines.append(f"cycles     {workload} {int(pool['cycles'])}")
        lines.append(f"ops        {workload} " + " ".join(f"{kind}={int(pool['ops ' + kind])}" for kind in KINDS))
        # Totals in groups of four, each at its mean
        groups = defaultdict(lambda: [0, 0])
        for key in pool:
            if isinstance(key, tuple) and key[0] == "grantable":
                group = groups[key[1] // 4]
                group[0] += pool[key]
                group[1] += pool[key] * key[1]
        grantable = [(round(total / cycles), int(cycles)) for _, (cycles, total) in sorted(groups.items())]
        for start in range(0, len(grantable), 8):
            lines.append(f"grantable  {workload} " + " ".join(
                f"{count}:{cycles}" for count, cycles in grantable[start:start + 8]))
        shares = sorted({key[1] for key in pool if isinstance(key, tuple) and key[0] == "share"})
        for low in shares:
            cycles = int(pool[("share", low, "cycles")])
            lines.append(f"share      {workload} {low:.3f}:{cycles}:{int(pool[('share', low, 'grants')])}:"
                         f"{int(pool[('share', low, 'other')])}:{int(pool[('share', low, 'messages')])}")
        lines.append(f"outstanding {workload} " + " ".join(
            f"{level}:{int(pool[('outstanding', level)])}" for level in range(GRANT_CREDITS + 1)))
        deltas = sorted(key[1] for key in pool if isinstance(key, tuple) and key[0] == "loop")
        lines.append(f"loop       {workload} " + " ".join(f"{delta}:{int(pool[('loop', delta)])}" for delta in deltas))
        lines.append("")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines))


# ============================================================================
# Bank chain
# ============================================================================
# One bank, one state a cycle: grant queue entries, grants in the row station,
# engine phase (idle, second cycle of a grant, second cycle of another
# operation), merged grants whose credits return next cycle, other
# operations waiting and, where setups are kept apart, setups waiting. The
# intake's taken credits are station + queue + credit returns in flight, and
# a lane is held when the cycle's arrivals would take more than the bank's
# credits.
PHASES = ((0, 0), (1, 0), (1, 1))


class Chain:
    def __init__(self, lane_share, other_rate, complete_share, messages=None, merge="none",
                 depth=GRANT_CREDITS, merge_scale=1.0, grants_first=False, single_cycle=False,
                 urgent=None, other_cap=OTHER_CAP, writeback_limit=None, setup_share=0.0):
        self.depth = depth
        merging = merge != "none"
        if grants_first:
            urgent = 1
        setups = 2 if setup_share > 0 else 1
        states = []
        index = {}
        phases = ((0, 0), (0, 1)) if single_cycle else PHASES
        for queue in range(depth + 1):
            for station in range(3):
                for busy, taken in phases:
                    for merged in range(3 if merging else 1):
                        for waiting in range(other_cap + 1):
                            for setup in range(setups):
                                if queue + station + taken + merged > depth:
                                    continue
                                key = (queue, station, busy, taken, merged, waiting, setup)
                                index[key] = len(states)
                                states.append(key)

        arrivals = ((0, (1 - lane_share) ** 2), (1, 2 * lane_share * (1 - lane_share)), (2, lane_share ** 2))
        # Other operations: none, one write-back (or probe or re-send), one setup
        others = ((0, 0, 1 - other_rate), (1, 0, other_rate * (1 - setup_share)), (0, 1, other_rate * setup_share))
        grant_busy = 0 if single_cycle else 1
        self.states = states
        self.moves = []
        self.loss = []
        self.merges = []
        self.grant_ops = []
        for queue, station, busy, taken, merged, waiting, setup in states:
            held = queue + station + taken + merged

            # engine choice
            urgent_now = (urgent is not None and queue >= urgent and not setup
                          and (writeback_limit is None or waiting < writeback_limit))
            choices = []
            if busy:
                choices.append((1.0, queue, 0, 0, waiting, setup))
            elif urgent_now:
                choices.append((1.0, queue - 1, grant_busy, 1, waiting, setup))
            elif waiting > 0:
                if complete_share > 0:
                    choices.append((complete_share, queue, 0, 0, waiting - 1, setup))
                if complete_share < 1 and not single_cycle:
                    choices.append((1 - complete_share, queue, 1, 0, waiting - 1, setup))
                elif single_cycle:
                    choices.append((1 - complete_share, queue, 0, 0, waiting - 1, setup))
            elif setup:
                choices.append((1.0, queue, 0 if single_cycle else 1, 0, waiting, 0))
            elif queue > 0:
                choices.append((1.0, queue - 1, grant_busy, 1, waiting, setup))
            else:
                choices.append((1.0, queue, 0, 0, waiting, setup))

            moves = defaultdict(float)
            lost = 0.0
            merge_mean = 0.0
            grant_mean = 0.0
            for chance, left, busy_next, taken_next, waiting_left, setup_left in choices:
                if taken_next:
                    grant_mean += chance
                outcomes = self.merge_outcomes(station, left, messages, merge, merge_scale, lane_share)
                for merge_chance, merged_next in outcomes:
                    weight = chance * merge_chance
                    if weight <= 0:
                        continue
                    merge_mean += weight * merged_next
                    queue_next = left + station - merged_next
                    for count, arrival_chance in arrivals:
                        if held + count > depth:
                            lost += weight * arrival_chance
                            continue
                        for extra, extra_setup, other_chance in others:
                            if other_chance <= 0:
                                continue
                            target = index[(queue_next, count, busy_next, taken_next,
                                            merged_next if merging else 0, min(waiting_left + extra, other_cap),
                                            min(setup_left + extra_setup, setups - 1))]
                            moves[target] += weight * arrival_chance * other_chance
            self.moves.append(list(moves.items()))
            self.loss.append(lost)
            self.merges.append(merge_mean)
            self.grant_ops.append(grant_mean)

    @staticmethod
    def merge_outcomes(station, entries, messages, merge, merge_scale, lane_share):
        # Entries are taken as distinct messages of the bank, drawn like the
        # grants, so a grant finds its message waiting with entries / messages.
        # The entry that the engine takes this cycle is already out of
        # entries. An entry that holds its fourth grant takes no more: the
        # chance is that of three more grants to its message while the queue
        # ahead of it drains at one entry every two cycles.
        if merge == "none" or station == 0 or entries == 0:
            return ((1.0, 0),)
        if merge == "newest":
            first = min(1, entries) / messages
            second = first
            first_after_merge = first
        else:
            wait = 2.0 * (entries + 1)
            rate = 2.0 * lane_share / messages * wait
            full = 1.0 - math.exp(-rate) * (1 + rate + rate * rate / 2)
            open_share = 1.0 - full
            first = min(entries, messages) / messages * open_share
            first_after_merge = max(0, min(entries, messages) - 1) / messages * open_share
            second = first
        first *= merge_scale
        first_after_merge *= merge_scale
        second *= merge_scale
        if station == 1:
            return ((first, 1), (1 - first, 0))
        return ((first * first_after_merge, 2), (first * (1 - first_after_merge), 1),
                ((1 - first) * second, 1), ((1 - first) * (1 - second), 0))

    def solve(self, start=None, limit=40000, tolerance=1e-3):
        # Power iteration on the chain without its held cycles: the vector
        # settles on the quasi-stationary state, and the mass lost a cycle is
        # the rate of first holds. The rate is read every 20 steps, and the
        # iteration stops when the geometric tail of its changes is within the
        # tolerance.
        size = len(self.states)
        vector = list(start) if start and len(start) == size else [0.0] * size
        if not start or len(start) != size:
            vector[0] = 1.0
        rates = []
        rate = 0.0
        for step in range(limit):
            following = [0.0] * size
            for source, moves in enumerate(self.moves):
                mass = vector[source]
                if mass:
                    for target, chance in moves:
                        following[target] += mass * chance
            total = sum(following)
            vector = [mass / total for mass in following]
            if step % 20 == 19:
                rate = sum(mass * lost for mass, lost in zip(vector, self.loss))
                rates.append(rate)
                if len(rates) >= 3:
                    change = abs(rates[-1] - rates[-2])
                    before = abs(rates[-2] - rates[-3])
                    if change == 0.0:
                        break
                    ratio = change / before if before > 0 else 1.0
                    if ratio < 0.95 and change * ratio / (1 - ratio) <= tolerance * max(rate, 1e-300):
                        break
        self.vector = vector
        self.rate = rate
        self.merge_rate = sum(mass * merged for mass, merged in zip(vector, self.merges))
        self.grant_rate = sum(mass * ops for mass, ops in zip(vector, self.grant_ops))
        return rate

    def outstanding(self):
        levels = [0.0] * (self.depth + 1)
        for mass, (queue, station, busy, taken, merged, waiting, setup) in zip(self.vector, self.states):
            levels[queue + station + taken + merged] += mass
        return levels


# ============================================================================
# Workload mixtures
# ============================================================================
def other_fit(share_rows):
    # Other operations a cycle against the bank's share of grantable messages,
    # a straight line weighted by bank-cycles.
    weight = sum(cycles for _, cycles, _, _, _ in share_rows)
    mean_x = sum(cycles * mid for mid, cycles, _, _, _ in share_rows) / weight
    mean_y = sum(other for _, _, _, other, _ in share_rows) / weight
    spread = sum(cycles * (mid - mean_x) ** 2 for mid, cycles, _, _, _ in share_rows)
    cross = sum((mid - mean_x) * (other - cycles * mean_y) for mid, cycles, _, other, _ in share_rows)
    slope = cross / spread if spread > 0 else 0.0
    return mean_y - slope * mean_x, slope


def share_rows(entry):
    rows = []
    for low, cycles, grants, other, messages in entry["share"]:
        if cycles > 0:
            rows.append((low + 0.0025, cycles, grants, other, messages))
    return rows


def binomial_cells(entry):
    # Random IDs: the grantable messages of a bank are binomial over the 16
    # banks for each measured total.
    cells = defaultdict(float)
    total_cycles = sum(cycles for _, cycles in entry["grantable"])
    for total, cycles in entry["grantable"]:
        total = int(total)
        if total == 0:
            continue
        weight = cycles / total_cycles
        log_base = math.lgamma(total + 1)
        for messages in range(total + 1):
            log_chance = (log_base - math.lgamma(messages + 1) - math.lgamma(total - messages + 1)
                          + messages * math.log(1 / BANKS) + (total - messages) * math.log(1 - 1 / BANKS))
            chance = weight * math.exp(log_chance)
            if chance > 1e-24 and messages > 0:
                cells[(messages, messages / total)] += chance
            elif messages == 0:
                cells[(0, 0.0)] += chance
    return cells


def measured_cells(entry):
    cells = defaultdict(float)
    rows = share_rows(entry)
    total_cycles = sum(cycles for _, cycles, _, _, _ in rows)
    for mid, cycles, grants, other, messages in rows:
        mean_messages = max(1, round(messages / cycles))
        cells[(mean_messages, mid)] += cycles / total_cycles
    return cells


class Model:
    GRID = 0.0025
    GRID_13 = 0.005

    def __init__(self, data):
        self.data = data
        self.window = data["window"]
        self.fits = {workload: other_fit(share_rows(data[workload])) for workload in WORKLOADS}
        self.complete_share = {}
        for workload in WORKLOADS:
            ops = data[workload]["ops"]
            self.complete_share[workload] = ops["complete"] / sum(ops[kind] for kind in OTHER_KINDS)
        self.grid_12 = {}
        self.cache_13 = {}
        self.vectors = {}

    def built(self, workload, urgent=BUILT_URGENT, writeback_limit=BUILT_WRITEBACKS):
        # Release 1.3 as built: no merge, a one-cycle COMPLETE, setups kept
        # apart for the rule that a waiting setup stops early grants.
        ops = self.data[workload]["ops"]
        writebacks = sum(ops[kind] for kind in OTHER_KINDS if kind != "setup")
        return {"complete_share": round(ops["complete"] / writebacks, 4),
                "setup_share": round(ops["setup"] / (writebacks + ops["setup"]), 4),
                "urgent": urgent, "writeback_limit": writeback_limit, "other_cap": writeback_limit + 1}

    def other_rate(self, workload, lane_share):
        base, slope = self.fits[workload]
        return min(0.9, max(0.0, base + slope * lane_share))

    def rate_12(self, workload, lane_share, **variant):
        # Held rate of release 1.2 on a grid of lane shares, log-linear between
        # points, which the rate's steady rise with the share allows. Above
        # SHARE_CAP the bank is overloaded and a hold every cycle is taken.
        if lane_share > SHARE_CAP:
            return 1.0
        key = (workload, tuple(sorted(variant.items())))
        grid = self.grid_12.setdefault(key, {})
        position = lane_share / self.GRID
        low = math.floor(position)
        rates = []
        for point in (low, low + 1):
            if point not in grid:
                share = point * self.GRID
                options = dict(variant)
                complete = options.pop("complete_share", 0.0)
                chain = Chain(share, self.other_rate(workload, share), complete, **options)
                start = self.vectors.get(("1.2", key))
                grid[point] = (chain.solve(start), chain)
                self.vectors[("1.2", key)] = chain.vector
            rates.append(max(grid[point][0], 1e-300))
        fraction = position - low
        return math.exp((1 - fraction) * math.log(rates[0]) + fraction * math.log(rates[1]))

    def chain_12(self, workload, lane_share):
        self.rate_12(workload, lane_share)
        key = (workload, ())
        return self.grid_12[key][round(lane_share / self.GRID)][1]

    def rate_13(self, workload, messages, lane_share, merge="all", merge_scale=1.0, urgent=None):
        # The lane share is rounded up to the grid and the message count up to
        # an even number, which can only raise the rate: fewer messages give
        # more merges.
        if lane_share > SHARE_CAP:
            return 1.0, 0.0, 0.0
        point = math.ceil(lane_share / self.GRID_13 - 1e-9)
        messages += messages % 2
        key = (workload, messages, point, merge, merge_scale, urgent)
        if key not in self.cache_13:
            share = point * self.GRID_13
            chain = Chain(share, self.other_rate(workload, share), self.complete_share[workload],
                          messages=messages, merge=merge, merge_scale=merge_scale, urgent=urgent,
                          other_cap=OTHER_CAP if urgent is None else 2 * OTHER_CAP)
            chain.solve(self.vectors.get(("1.3", merge)))
            self.vectors[("1.3", merge)] = chain.vector
            self.cache_13[key] = (chain.rate, chain.merge_rate, chain.grant_rate)
        return self.cache_13[key]

    def cells(self, workload, source):
        entry = self.data[workload]
        return binomial_cells(entry) if source == "binomial" else measured_cells(entry)

    def overflow(self, workload, source):
        held_12 = self.variant_rate(workload, source)
        held_13 = self.variant_rate(workload, source, **self.built(workload))
        return held_12, held_13

    def overflow_merge(self, workload, source, budget, **options_13):
        # A merge is solved where release 1.2's rate matters, largest first;
        # elsewhere release 1.2's rate stands as its bound, since a merge only
        # frees credits and operations.
        cells = self.cells(workload, source)
        held_12 = 0.0
        ranked = []
        for (messages, lane_share), weight in cells.items():
            if messages == 0:
                continue
            rate = weight * self.rate_12(workload, lane_share)
            held_12 += rate
            ranked.append((rate, messages, lane_share, weight))
        ranked.sort(reverse=True)
        held = 0.0
        bound = held_12
        for rate, messages, lane_share, weight in ranked:
            if bound <= budget:
                break
            held += weight * self.rate_13(workload, messages, lane_share, **options_13)[0]
            bound -= rate
        return held + max(bound, 0.0)

    def variant_rate(self, workload, source, **variant):
        cells = self.cells(workload, source)
        total = 0.0
        for (messages, lane_share), weight in cells.items():
            if messages > 0:
                total += weight * self.rate_12(workload, lane_share, **variant)
        return total


def window_chance(rate, window):
    return 1.0 - math.exp(-BANKS * window * rate)


# ============================================================================
# Absorbable burst
# ============================================================================
def burst_run(grants, merge, after="other", horizon=400, others=0, urgent=None):
    # Cycle model of the intake, the row station, the grant queue and the
    # engine of bank 0. Grants alternate lanes, lane 0 first. A grant for
    # another bank always finds credit. Each pass is one cycle: the lanes go
    # from the skid buffers, the engine starts, the station writes the queue,
    # and at its closing edge the pins transfer and the registers load. The
    # engine takes the given number of write-backs first once the burst has
    # reached the queue, unless urgent or more grants wait.
    lanes = [[], []]
    for number, message in enumerate(grants):
        lanes[number % 2].append(message)
    sources = [iter(lane) for lane in lanes]
    pending = [next(source, None) for source in sources]
    ready = [True, True]
    skid = [[], []]
    credit = GRANT_CREDITS
    returning = 0
    station = []
    queue = []
    busy = False
    peak = 0
    for cycle in range(horizon):
        # lane go
        go = [False, False]
        head = [skid[lane][0] if skid[lane] else None for lane in range(2)]
        for lane in range(2):
            if head[lane] is None:
                continue
            if head[lane] == "other":
                go[lane] = True
                continue
            need = 2 if lane == 1 and go[0] and head[0] != "other" else 1
            go[lane] = credit >= need
        taken = sum(1 for lane in range(2) if go[lane] and head[lane] != "other")

        # engine
        selected = False
        if busy:
            busy = False
        elif urgent is not None and len(queue) >= urgent and others < BUILT_WRITEBACKS:
            queue.pop(0)
            busy = True
            selected = True
        elif others and queue:
            others -= 1
            busy = True
        elif queue:
            queue.pop(0)
            busy = True
            selected = True

        # station into the queue, the head just taken left out
        merged = 0
        targets = list(queue)
        new_entries = []
        used = None
        for message in station:
            entry = None
            if merge:
                for candidate in targets:
                    if candidate[0] == message and candidate[1] < ENTRY_GRANTS and candidate is not used:
                        entry = candidate
                        break
            if entry is not None:
                entry[1] += 1
                used = entry
                merged += 1
            else:
                new_entries.append([message, 1])
        queue.extend(new_entries)

        # closing edge: credits, station, pins and skid buffers
        credit += returning - taken
        returning = (1 if selected else 0) + merged
        station = [head[lane] for lane in range(2) if go[lane] and head[lane] != "other"]
        for lane in range(2):
            if go[lane]:
                skid[lane].pop(0)
            valid = pending[lane] is not None or after == "other"
            if valid and not ready[lane]:
                return peak, cycle
            if valid:
                skid[lane].append(pending[lane] if pending[lane] is not None else "other")
                if pending[lane] is not None:
                    pending[lane] = next(sources[lane], None)
            ready[lane] = len(skid[lane]) <= 1
        peak = max(peak, GRANT_CREDITS - credit)
        if after == "idle" and not any(skid) and all(value is None for value in pending) and not station and not queue:
            return peak, None
    return peak, None


def largest_burst(pattern, merge, after, others=0, urgent=None):
    largest = 0
    for size in range(1, 200):
        grants = [pattern(number) for number in range(size)]
        _, held = burst_run(grants, merge, after, others=others, urgent=urgent)
        if held is not None:
            break
        largest = size
    return largest


def burst_formula(credits=GRANT_CREDITS):
    # Both lanes take a credit each cycle from lane cycle 1; the engine takes
    # the first grant at cycle 3 and one every two cycles after, and a credit
    # is usable two cycles after its grant was taken.
    cycle = 1
    while True:
        free = credits - 2 * (cycle - 1) + max(0, (cycle - 3) // 2)
        if free < 2:
            return cycle, 2 * (cycle - 1) + (1 if free >= 1 else 0)
        cycle += 1


# ============================================================================
# Report
# ============================================================================
def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def report_load(model):
    data = model.data
    print("Bank load, random IDs, per bank and cycle")
    entry = data["random"]
    bank_cycles = entry["cycles"] * BANKS
    rows = []
    totals = {"1.2": [0.0] * 5, "1.3": [0.0] * 5}
    for kind in KINDS:
        rate = entry["ops"][kind] / bank_cycles
        for design, access in (("1.2", ACCESS_12), ("1.3", ACCESS_13)):
            for column in range(5):
                totals[design][column] += rate * access[kind][column]
        old = ACCESS_12[kind]
        new = ACCESS_13[kind]
        rows.append((kind, f"{rate:.5f}", f"{old[0]}/{old[1]}/{old[2]}/{old[3]}", old[4],
                     f"{new[0]}/{new[1]}/{new[2]}/{new[3]}", new[4]))
    rows.append(("engine busy", "", "", f"{totals['1.2'][4]:.4f}", "", f"{totals['1.3'][4]:.4f}"))
    print(table(rows, ("kind", "ops", "1.2 rA/rB/wA/wB", "cyc", "1.3 rA/rB/wA/wB", "cyc")))
    for design in ("1.2", "1.3"):
        values = totals[design]
        print(f"{design}: SRAM A reads {values[0]:.4f}, B reads {values[1]:.4f}, A writes {values[2]:.4f}, "
              f"B writes {values[3]:.4f} a cycle, engine busy {values[4]:.4f}")
    complete = model.built("random")["complete_share"] * (1 - model.built("random")["setup_share"])
    for lane_share in (0.0625, 0.15, 0.18, 0.21):
        other = model.other_rate("random", lane_share)
        busy_12 = 2 * 2 * lane_share + 2 * other
        busy_13 = busy_12 - other * complete
        print(f"share {lane_share:.4f}: {2 * lane_share:.3f} grants and {other:.4f} other operations a cycle, "
              f"engine busy {busy_12:.3f} in release 1.2, {busy_13:.3f} in release 1.3")
    print()


def report_overflow(model, target_rate):
    window = model.window
    print(f"Grant queue overflow, a window of {window} cycles over {BANKS} banks")
    print("release 1.3 as built: " + ", ".join(f"{key} {value}" for key, value in sorted(model.built("random").items())))
    rows = []
    results = {}
    for workload, source in (("random", "binomial"), ("random", "measured"), ("spread", "measured")):
        held_12, held_13 = model.overflow(workload, source)
        results[(workload, source)] = (held_12, held_13)
        observed = model.data[workload]["observed"]
        rows.append((f"{workload} ({source})", f"{held_12:.3e}", f"{window_chance(held_12, window):.3e}",
                     f"{held_13:.3e}", f"{window_chance(held_13, window):.3e}",
                     f"{observed[1]} of {observed[0]}"))
    print(table(rows, ("workload", "1.2 a bank-cycle", "1.2 a window", "1.3 a bank-cycle",
                       "1.3 a window", "1.2 probe run held")))
    random_12, random_13 = results[("random", "binomial")]
    spread_12, spread_13 = results[("spread", "measured")]
    windows, record_12, record_11 = model.data["record"]
    half = windows / 2
    print(f"expected held windows over {windows} (half random, half spread): "
          f"1.2 {half * (window_chance(random_12, window) + window_chance(spread_12, window)):.2f}, "
          f"1.3 {half * (window_chance(random_13, window) + window_chance(spread_13, window)):.2f}")
    print(f"expected held windows over {windows}, all random: 1.2 {windows * window_chance(random_12, window):.2f}, "
          f"1.3 {windows * window_chance(random_13, window):.2f} (target {TARGET_MISSES})")
    verdict = "meets" if half * (window_chance(random_13, window) + window_chance(spread_13, window)) < TARGET_MISSES \
        else "does not meet"
    print(f"release 1.3 as built {verdict} the target of {TARGET_MISSES} held windows over {windows}")
    print(f"run record: release 1.2 held {record_12} and release 1.1 {record_11} of {windows} windows")
    print()
    return results


def report_validation(model):
    print("Grants outstanding a bank-cycle, release 1.2, random IDs: probe against chain")
    entry = model.data["random"]
    measured = entry["outstanding"]
    total = sum(measured)
    predicted = [0.0] * (GRANT_CREDITS + 1)
    for (messages, lane_share), weight in model.cells("random", "binomial").items():
        if messages == 0 or weight < 1e-9 or lane_share > SHARE_CAP:
            continue
        chain = model.chain_12("random", round(lane_share / model.GRID) * model.GRID)
        for level, mass in enumerate(chain.outstanding()):
            predicted[level] += weight * mass
    rows = [(level, f"{measured[level] / total:.3e}", f"{predicted[level]:.3e}") for level in range(GRANT_CREDITS + 1)]
    print(table(rows, ("credits taken", "probe", "chain")))
    print()


def report_variants(model, target_rate):
    print("Alternatives, random IDs, held windows expected over 1,600 windows")
    held_12 = model.variant_rate("random", "binomial")
    budget = max(target_rate * 1e-2, held_12 * 1e-3)
    built = model.built("random")
    variants = (
        ("release 1.2", {}, "none"),
        ("release 1.3 as built", built, "handle to transmit, rule 2 compares"),
        ("1.3, grants ahead at 8, write-backs ahead at 7", model.built("random", 8, 7), "as built"),
        ("1.3 without the setup exception", dict(built, setup_share=0.0), "as built"),
        ("grant queue of 32", {"depth": DEEP_CREDITS}, "16 entries a bank, 16 over the interface"),
        ("grants ahead of every other operation", {"grants_first": True, "other_cap": 2 * OTHER_CAP},
         "write-backs starve"),
        ("one operation a cycle", {"single_cycle": True}, "second SRAM port"),
        ("merge into the newest entry per lane", {"merge": "newest"}, "two compares a bank"),
        ("merge into any waiting entry", {"merge": "all"}, "+7,056 um2 cells, die above ceiling"),
    )
    rows = []
    for name, variant, cost in variants:
        if variant.get("merge"):
            rate = model.overflow_merge("random", "binomial", budget if variant["merge"] == "newest"
                                        else target_rate * 1e-2, **variant)
        else:
            rate = model.variant_rate("random", "binomial", **variant)
        rows.append((name, f"{rate:.3e}", f"{window_chance(rate, model.window):.3e}",
                     f"{TARGET_WINDOWS * window_chance(rate, model.window):.3g}", cost))
    print(table(rows, ("design", "a bank-cycle", "a window", "over 1,600", "cost")))
    print()


def check_chain(model, seed=1, cycles=4000000):
    # The chain against a cycle model of one bank that keeps its waiting
    # operations uncapped, at shares high enough for holds to be counted. A
    # hold starts an episode when none was seen in the 64 cycles before it.
    import random
    generator = random.Random(seed)
    print(f"Chain against a cycle model of the bank, {cycles} cycles a point, random IDs")
    built = model.built("random")
    rows = []
    for lane_share, design in ((0.15, "1.2"), (0.17, "1.2"), (0.15, "1.3"), (0.17, "1.3"), (0.19, "1.3")):
        other = model.other_rate("random", lane_share)
        options = dict(built) if design == "1.3" else {}
        complete = options.pop("complete_share", 0.0)
        setup_share = options.get("setup_share", 0.0)
        urgent = options.get("urgent")
        chain = Chain(lane_share, other, complete, **options)
        rate = chain.solve()
        credit = GRANT_CREDITS
        returning = 0
        station = 0
        queue = 0
        busy = False
        waiting = 0
        setups = 0
        episodes = 0
        last_hold = -1000
        for cycle in range(cycles):
            need = 0
            held = False
            for _ in range(2):
                if generator.random() < lane_share:
                    need += 1
                    if credit < need:
                        held = True
            if held:
                if cycle - last_hold > 64:
                    episodes += 1
                last_hold = cycle
            go = min(need, credit)

            selected = False
            if busy:
                busy = False
            elif urgent is not None and queue >= urgent and waiting < BUILT_WRITEBACKS and not setups:
                queue -= 1
                busy = True
                selected = True
            elif waiting:
                waiting -= 1
                busy = generator.random() >= complete
            elif setups:
                setups -= 1
                busy = True
            elif queue:
                queue -= 1
                busy = True
                selected = True
            queue += station

            credit += returning - go
            returning = 1 if selected else 0
            station = go
            if generator.random() < other:
                if generator.random() < setup_share:
                    setups = min(setups + 1, 2)
                else:
                    waiting += 1
        counted = episodes / cycles
        spread = math.sqrt(max(episodes, 1)) / cycles
        rows.append((f"{lane_share:.3f}", design, f"{rate:.3e}", f"{counted:.3e} +- {spread:.1e}", episodes))
    print(table(rows, ("lane share", "design", "chain", "cycle model", "episodes")))
    print()


def report_loop(model):
    print("Completion credit loop, edges after the final pop P")
    for name, stages in (("release 1.2, through the bank", LOOP_12), ("release 1.3, completion at transmit", LOOP_13)):
        length = stages[-1][0]
        print(f"{name}: loop {length} edges, {COMPLETION_POOL} credits carry "
              f"{min(1.0, COMPLETION_POOL / length):.3f} final pops a cycle")
        print(table([(f"P+{edge}", text) for edge, text in stages], ("edge", "register")))
    for workload in WORKLOADS:
        loop = model.data[workload]["loop"]
        total = sum(count for _, count in loop)
        mean = sum((delta + 2) * count for delta, count in loop) / total
        longest = int(max(delta for delta, count in loop if count > 0)) + 2
        beyond = sum(count for delta, count in loop if delta + 2 > LOOP_12[-1][0]) / total
        print(f"release 1.2 measured, {workload}: {int(total)} final pops, loop mean {mean:.2f} edges, "
              f"longest {longest}, {100 * beyond:.1f}% longer than {LOOP_12[-1][0]} "
              f"(the bank engine busy), {COMPLETION_POOL / mean:.3f} final pops a cycle at the mean")
    print()


def report_burst():
    cycle, formula = burst_formula()
    print("Absorbable burst of one bank, two grants a cycle, the bank otherwise idle")
    rows = []
    for name, urgent in (("1.2", None), ("1.3", BUILT_URGENT)):
        for after in ("other", "idle"):
            largest = largest_burst(lambda number: number, False, after, urgent=urgent)
            rows.append((name, "other banks" if after == "other" else "idle lanes", largest))
        for others in (1, 3, 5):
            largest = largest_burst(lambda number: number, False, "other", others, urgent)
            rows.append((name, f"other banks, write-backs waiting {others}", largest))
    print(table(rows, ("design", "then", "largest burst")))
    print(f"formula: first lane cycle t with {GRANT_CREDITS} - 2(t - 1) + floor((t - 3) / 2) < 2 is t = {cycle}, "
          f"burst = {formula}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Bank load, grant queue overflow and completion loop.",
                                     usage="%(prog)s [--inputs FILE] [--skip PART ...] [--check] "
                                           "| [--inputs FILE] --held-window | [--inputs FILE] --share-window SHARE "
                                           "| --extract OUT --source TEXT --random LOG ... --spread LOG ...")
    parser.add_argument("--inputs", default="runs/rate_inputs.txt", help="measured inputs")
    parser.add_argument("--extract", metavar="OUT", help="write the input file from probe logs")
    parser.add_argument("--source", help="run named in the extracted file")
    parser.add_argument("--random", nargs="*", default=[], help="rate probe logs, random IDs")
    parser.add_argument("--spread", nargs="*", default=[], help="rate probe logs, spread IDs")
    parser.add_argument("--skip", nargs="*", default=[], choices=("load", "overflow", "variants", "loop", "burst",
                                                                  "validation"),
                        help="parts left out")
    parser.add_argument("--check", action="store_true", help="compare the chain with a cycle model of the bank")
    parser.add_argument("--held-window", action="store_true",
                        help="print only the held windows a window of release 1.3 as built, random IDs (binomial)")
    parser.add_argument("--share-window", type=float, metavar="SHARE",
                        help="print only the held windows a window of one bank of release 1.3 as built that holds "
                             "SHARE of the grantable messages, spread IDs")
    arguments = parser.parse_args()

    try:
        if arguments.extract:
            if not arguments.source or not arguments.random or not arguments.spread:
                raise InputError("--extract needs --source and logs of both workloads")
            extract(arguments.extract, arguments.source, {"random": arguments.random, "spread": arguments.spread})
            print(f"rate_model: wrote {arguments.extract}")
            return 0
        data = read_inputs(arguments.inputs)
    except InputError as error:
        print(f"rate_model: ERROR {error}", file=sys.stderr)
        return 1

    model = Model(data)
    if arguments.held_window:
        held = model.variant_rate("random", "binomial", **model.built("random"))
        print(f"{window_chance(held, model.window):.6e}")
        return 0
    if arguments.share_window is not None:
        if not 0 < arguments.share_window <= 1:
            print(f"rate_model: ERROR share {arguments.share_window} is not in (0, 1]", file=sys.stderr)
            return 1
        held = model.rate_12("spread", arguments.share_window, **model.built("spread"))
        print(f"{1.0 - math.exp(-model.window * held):.6e}")
        return 0

    print(f"inputs: {arguments.inputs}")
    print(f"source: {data['source']}")
    print()
    target_rate = TARGET_MISSES / TARGET_WINDOWS / (BANKS * model.window)
    for workload in WORKLOADS:
        base, slope = model.fits[workload]
        print(f"{workload}: other operations a bank-cycle {base:.4f} + {slope:.3f} x share, "
              f"COMPLETE share {model.complete_share[workload]:.3f}, "
              f"setup share {model.built(workload)['setup_share']:.3f}")
    print()
    if "load" not in arguments.skip:
        report_load(model)
    if "overflow" not in arguments.skip:
        report_overflow(model, target_rate)
    if "validation" not in arguments.skip:
        report_validation(model)
    if "variants" not in arguments.skip:
        report_variants(model, target_rate)
    if "loop" not in arguments.skip:
        report_loop(model)
    if "burst" not in arguments.skip:
        report_burst()
    if arguments.check:
        check_chain(model)
    return 0


if __name__ == "__main__":
    sys.exit(main())
