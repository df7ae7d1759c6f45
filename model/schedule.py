#!/usr/bin/env python3
"""Smearing engine microprogram generator"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import arith  # noqa: E402

# array pipeline: issue, three multiplier stages, accumulate, resolve, write
WRITE_AT = 6
SPECIAL_AT = 7
LATENCY = 7
SUM_LATENCY = 9
STAGE_BEATS = 3
MAX_SPAN = 8
SHIFT_CODES = {12: 0, 13: 1, 14: 2, 15: 3, 16: 4}
CONSTANTS = ["one14", "one13", "i_weight", "twice_third", "third"]


class Entry:
    """One rounded result: consecutive terms on one lane."""

    def __init__(self, terms, shift, real=False, dest=None, special=None, label=""):
        self.terms = terms
        self.shift = shift
        self.real = real
        self.dest = dest
        self.special = special
        self.label = label
        self.lane = None
        self.start = None
        self.priority = 0

    @property
    def last(self):
        return self.times[-1]

    def reads(self):
        keys = []
        for a, b, _, _, _ in self.terms:
            keys.append(a)
            keys.append(b)
        return keys


class Stage:
    """Copy of one operand slot into a link region, two words a beat."""

    def __init__(self, slot, key):
        self.slot = slot
        self.key = key
        self.start = None
        self.region = None
        self.free = False


class SiteGraph:
    """Every entry, staging and coefficient request of one site, in program order."""

    def __init__(self):
        self.entries = []
        self.stages = {}
        self.order = []
        self.counter = 0

    def value(self):
        self.counter += 1
        return ("v", self.counter)

    def stage(self, slot):
        key = ("stage", len(self.stages))
        self.stages[key] = Stage(slot, key)
        self.order.append(("stage", key))
        return [[("w", key, 3 * row + column) for column in range(3)] for row in range(2)]

    def add(self, entry):
        self.entries.append(entry)
        self.order.append(("entry", entry))
        return entry

    def event(self, kind, mu):
        self.order.append((kind, mu))

    def product(self, kind, x, y, label, special=None, keep=True):
        """Rows 0 and 1 of a 3x3 product, kind in XYd, XY, XdYd, XdY."""
        rows = []
        for i in range(2):
            row = []
            for j in range(3):
                terms = []
                for k in range(3):
                    if kind == "XYd":
                        terms.append((x[i][k], y[j][k], 0, 1, 0))
                    elif kind == "XY":
                        terms.append((x[i][k], y[k][j], 0, 0, 0))
                    elif kind == "XdYd":
                        terms.append((x[k][i], y[j][k], 1, 1, 0))
                    else:
                        terms.append((x[k][i], y[k][j], 1, 0, 0))
                key = self.value() if keep else None
                extra = special(i, j) if special else None
                self.add(Entry(terms, 14, dest=key, special=extra, label=f"{label}[{i}{j}]"))
                row.append(key)
            rows.append(row)
        return rows

    def rebuild(self, rows, label, special=None, keep=True, columns=(0, 1, 2)):
        row2 = [None, None, None]
        for j in columns:
            j1 = (j + 1) % 3
            j2 = (j + 2) % 3
            terms = [(rows[0][j1], rows[1][j2], 1, 1, 0), (rows[0][j2], rows[1][j1], 1, 1, 1)]
            key = self.value() if keep else None
            extra = special(2, j) if special else None
            self.add(Entry(terms, 14, dest=key, special=extra, label=f"{label}[2{j}]"))
            row2[j] = key
        return [rows[0], rows[1], row2]


def build_site():
    graph = SiteGraph()
    others = arith.others

    def summing(mu):
        def special(i, j):
            return ("sum", 9 * mu + 3 * i + j)
        return special

    def with_row2(slot, row2):
        rows = graph.stage(slot)
        return [rows[0], rows[1], row2]

    # third rows of the site's own links and of the links below it, kept for the staples
    own_row2 = [graph.rebuild(graph.stage(d), f"R{d}")[2] for d in range(4)]
    back_row2 = [graph.rebuild(graph.stage(arith.slot_back_self(d)), f"T{d}")[2] for d in range(4)]

    def backward(mu, nu):
        y = graph.stage(arith.slot_backward(nu, mu))
        w = graph.rebuild(graph.stage(arith.slot_diagonal(mu, nu)), f"W{mu}{nu}")
        corner = graph.rebuild(graph.product("XY", y, w, f"B{mu}{nu}"), f"B{mu}{nu}", columns=(0, 1))
        lower = with_row2(arith.slot_back_self(nu), back_row2[nu])
        rows = graph.product("XdY", corner, lower, f"S{mu}{nu}", special=summing(mu))
        graph.rebuild(rows, f"S{mu}{nu}", special=summing(mu), keep=False)

    def forward(mu, nu):
        x = graph.stage(arith.slot_forward(mu, nu))
        v = graph.rebuild(graph.stage(arith.slot_forward(nu, mu)), f"V{mu}{nu}")
        corner = graph.rebuild(graph.product("XYd", x, v, f"A{mu}{nu}"), f"A{mu}{nu}", columns=(0, 1))
        upper = with_row2(nu, own_row2[nu])
        rows = graph.product("XYd", corner, upper, f"F{mu}{nu}", special=summing(mu))
        graph.rebuild(rows, f"F{mu}{nu}", special=summing(mu), keep=False)
        own = with_row2(mu, own_row2[mu])
        rows = graph.product("XdYd", corner, own, f"F{nu}{mu}", special=summing(nu))
        graph.rebuild(rows, f"F{nu}{mu}", special=summing(nu), keep=False)

    def element(table, i, j):
        if i <= j:
            return table[(i, j)], 0
        return table[(j, i)], 1

    def tail(mu):
        own = graph.rebuild(graph.stage(mu), f"RO{mu}")
        total = [[("sum", 9 * mu + 3 * i + j) for j in range(3)] for i in range(3)]
        omega = []
        for i in range(3):
            row = []
            for j in range(3):
                key = graph.value()
                terms = [(total[k][i], own[j][k], 1, 1, 0) for k in range(3)]
                graph.add(Entry(terms, 14, dest=key, label=f"O{mu}[{i}{j}]"))
                row.append(key)
            omega.append(row)

        # Q stored as its upper triangle, lower entries read conjugated
        q = {}
        for i in range(3):
            for j in range(i + 1, 3):
                key = graph.value()
                terms = [(("const", "i_weight"), omega[j][i], 0, 1, 0), (("const", "i_weight"), omega[i][j], 0, 0, 1)]
                graph.add(Entry(terms, 16, dest=key, label=f"Q{mu}[{i}{j}]"))
                q[(i, j)] = key
        for i in range(2):
            key = graph.value()
            terms = [(("const", "twice_third" if k == i else "third"), omega[k][k], 0, 0, 0) for k in range(3)]
            graph.add(Entry(terms, 15, real=True, dest=key, label=f"Q{mu}[{i}{i}]"))
            q[(i, i)] = key
        key = graph.value()
        terms = [(q[(0, 0)], ("const", "one14"), 0, 0, 1), (q[(1, 1)], ("const", "one14"), 0, 0, 1)]
        graph.add(Entry(terms, 14, real=True, dest=key, label=f"Q{mu}[22]"))
        q[(2, 2)] = key

        square = {}
        for i in range(3):
            for j in range(i, 3):
                terms = []
                for k in range(3):
                    a, ca = element(q, i, k)
                    b, cb = element(q, k, j)
                    terms.append((a, b, ca, cb, 0))
                key = graph.value()
                special = ("coefficient", 8 * mu + i) if i == j else None
                graph.add(Entry(terms, 14, real=(i == j), dest=key, special=special, label=f"P{mu}[{i}{j}]"))
                square[(i, j)] = key
        for i in range(3):
            terms = []
            for k in range(3):
                a, ca = element(square, i, k)
                b, cb = element(q, k, i)
                terms.append((a, b, ca, cb, 0))
            graph.add(Entry(terms, 13, real=True, special=("coefficient", 8 * mu + 3 + i), label=f"C{mu}[{i}{i}]"))
        graph.event("start", mu)
        return q, square

    def late_tail(mu, q, square):
        f = [("coef", mu, n) for n in range(3)]
        exp_rows = []
        for i in range(2):
            row = []
            for j in range(3):
                a1, c1 = element(q, i, j)
                a2, c2 = element(square, i, j)
                terms = [(f[1], a1, 0, c1, 0), (f[2], a2, 0, c2, 0)]
                if i == j:
                    terms.insert(0, (f[0], ("const", "one13"), 0, 0, 0))
                key = graph.value()
                graph.add(Entry(terms, 12, dest=key, label=f"E{mu}[{i}{j}]"))
                row.append(key)
            exp_rows.append(row)
        late = graph.rebuild(graph.stage(mu), f"RL{mu}")
        graph.product("XY", exp_rows, late, f"U{mu}", special=lambda i, j: ("out", mu, 3 * i + j), keep=False)
        graph.event("emit", mu)

    # links finish one after the other, so their coefficient requests spread over the site
    for mu in range(4):
        for nu in others(mu):
            backward(mu, nu)
        for nu in range(mu + 1, 4):
            forward(mu, nu)
        graph.order.append(("late", True))
        matrices = tail(mu)
        late_tail(mu, *matrices)
        graph.order.append(("late", False))

    # the last staging of a slot releases it for the next site
    last = {}
    for key, stage in graph.stages.items():
        last[stage.slot] = stage
    for stage in last.values():
        stage.free = True
    return graph


class LateSum(RuntimeError):
    def __init__(self, mu, ready):
        super().__init__(f"staple sums of link {mu} are ready at {ready}")
        self.mu = mu
        self.ready = ready


class ModuloSchedule:
    """Places one site in a program of PERIOD cycles that repeats for every site.

    An operation at time t runs at program cycle t mod PERIOD, for the site that started
    t // PERIOD periods ago, so the tail of one site overlaps the staples of the next.
    """

    def __init__(self, graph, multipliers, period, coefficient_latency, units):
        self.graph = graph
        self.multipliers = multipliers
        self.period = period
        self.coefficient_latency = coefficient_latency
        self.units = units
        self.length = period
        self.lane_busy = [set() for _ in range(multipliers)]
        self.accumulator_busy = [[set(), set()] for _ in range(multipliers)]
        self.port_busy = set()
        self.special_busy = {"sum": set(), "out": set(), "coefficient": set()}
        self.control_busy = {"wait": set(), "emit": set(), "start": set()}
        self.unit_busy = [set() for _ in range(units)]
        self.sum_writes = {}
        self.ready = {}
        self.last_read = {}
        self.coefficient_start = {}
        self.emit = {}
        self.wait_out = {}
        self.cursor = 0
        self.reserving = False

    def free_slots(self, busy, start, count):
        return all((start + k) % self.period not in busy for k in range(count))

    def operand_ready(self, key):
        if key[0] == "const":
            return 0
        if key[0] == "sum":
            if self.reserving:
                return self.assumed[key[1] // 9]
            return max(self.sum_writes[key[1]]) + SUM_LATENCY - SPECIAL_AT
        return self.ready.get(key)

    def place_stage(self, stage, not_before):
        time = max(not_before, 0)
        while not self.free_slots(self.port_busy, time, STAGE_BEATS):
            time += 1
        stage.start = time
        for beat in range(STAGE_BEATS):
            self.port_busy.add((time + beat) % self.period)
        for word in range(6):
            self.ready[("w", stage.key, word)] = time + word // 2 + 1

    def earliest(self, entry, skip_stages=False):
        earliest = 0
        for k, (a, b, _, _, _) in enumerate(entry.terms):
            for key in (a, b):
                if skip_stages and key[0] == "w" and self.graph.stages[key[1]].start is None:
                    continue
                ready = self.operand_ready(key)
                if ready is None:
                    raise RuntimeError(f"{entry.label} reads {key} before it is produced")
                earliest = max(earliest, ready - k)
        return earliest

    def place_entry(self, entry):
        ready = self.term_ready(entry)
        count = len(entry.terms)
        lane, accumulator, times = self.best_slot(entry, min(ready), count, ready)
        kind = entry.special[0] if entry.special else None
        entry.lane = lane
        entry.accumulator = accumulator
        entry.times = times
        entry.start = times[0]
        period = self.period
        for time in times:
            self.lane_busy[lane].add(time % period)
        for time in range(times[0], times[-1] + 1):
            self.accumulator_busy[lane][accumulator].add(time % period)
        write = entry.last + SPECIAL_AT
        if kind:
            self.special_busy[kind].add(write % period)
        if kind == "sum":
            self.sum_writes.setdefault(entry.special[1], []).append(write)
        if entry.dest is not None:
            self.ready[entry.dest] = entry.last + LATENCY
        for time, (a, b, _, _, _) in zip(times, entry.terms):
            for key in (a, b):
                if key[0] != "const":
                    self.last_read[key] = max(self.last_read.get(key, 0), time)
        if not entry.label.startswith(("E", "U", "RL")):
            self.cursor = max(self.cursor, times[0])

    def anchor(self, entry):
        """The tail's copies of a site link are staged shortly before the matrices that they meet."""
        if entry.label.startswith("RL"):
            return self.ready[("coef", int(entry.label[2]), 0)] - 16
        if entry.label.startswith("RO"):
            mu = int(entry.label[2])
            return self.operand_ready(("sum", 9 * mu)) - 16
        return 0

    def term_ready(self, entry, skip_stages=False):
        times = []
        for a, b, _, _, _ in entry.terms:
            ready = 0
            for key in (a, b):
                if skip_stages and key[0] == "w" and self.graph.stages[key[1]].start is None:
                    continue
                value = self.operand_ready(key)
                if value is None:
                    raise RuntimeError(f"{entry.label} reads {key} before it is produced")
                ready = max(ready, value)
            times.append(ready)
        return times

    def best_slot(self, entry, earliest, count, ready=None):
        """Term cycles on one lane and one of its two accumulators, finishing as early as possible."""
        if ready is None:
            ready = [earliest] * count
        best = None
        period = self.period
        for start in range(max(earliest, ready[0]), max(earliest, ready[0]) + period):
            if best is not None and start > best[0]:
                break
            for lane in range(self.multipliers):
                busy = self.lane_busy[lane]
                if start % period in busy:
                    continue
                times = [start]
                for k in range(1, count):
                    time = max(times[-1] + 1, ready[k])
                    while time % period in busy:
                        time += 1
                    times.append(time)
                last = times[-1]
                if last - start > MAX_SPAN or not self.special_fits(entry, last + SPECIAL_AT):
                    continue
                for accumulator in range(2):
                    held = self.accumulator_busy[lane][accumulator]
                    if all(t % period not in held for t in range(start, last + 1)):
                        key = (last, last - start, lane)
                        if best is None or key < best[1]:
                            best = (last, key, lane, accumulator, times)
                        break
        if best is None:
            raise RuntimeError(f"no room for {entry.label} in a period of {self.period}")
        _, _, lane, accumulator, times = best
        return lane, accumulator, times

    def special_fits(self, entry, write):
        if not entry.special:
            return True
        kind = entry.special[0]
        if write % self.period in self.special_busy[kind]:
            return False
        if kind == "sum":
            for other in self.sum_writes.get(entry.special[1], []):
                if (write - other) % self.period in (0, 1, self.period - 1):
                    return False
        return True

    def start_ready(self, mu):
        return max(e.last + SPECIAL_AT for e in self.graph.entries
                   if e.special and e.special[0] == "coefficient" and e.special[1] // 8 == mu) + 1

    def reserve_start(self, mu, time):
        unit = mu % self.units
        busy = self.coefficient_latency + 1
        if not self.free_slots(self.unit_busy[unit], time, busy) or time % self.period in self.control_busy["start"]:
            raise RuntimeError(f"coefficient unit {unit} is full")
        for k in range(busy):
            self.unit_busy[unit].add((time + k) % self.period)
        self.control_busy["start"].add(time % self.period)
        self.coefficient_start[mu] = time
        for n in range(3):
            self.ready[("coef", mu, n)] = time + self.coefficient_latency + 1

    def place_start(self, mu):
        unit = mu % self.units
        time = self.start_ready(mu)
        writes = [time - 1]
        busy = self.coefficient_latency + 1
        while not (self.free_slots(self.unit_busy[unit], time, busy)
                   and time % self.period not in self.control_busy["start"]):
            time += 1
            if time > max(writes) + 2 * self.period:
                raise RuntimeError(f"coefficient unit {unit} is full")
        for k in range(busy):
            self.unit_busy[unit].add((time + k) % self.period)
        self.control_busy["start"].add(time % self.period)
        self.coefficient_start[mu] = time
        for n in range(3):
            self.ready[("coef", mu, n)] = time + self.coefficient_latency + 1

    def place_emit(self, mu):
        products = [e for e in self.graph.entries if e.special and e.special[0] == "out" and e.special[1] == mu]
        time = max(e.last for e in products) + SPECIAL_AT + 1
        while time % self.period in self.control_busy["emit"]:
            time += 1
        self.control_busy["emit"].add(time % self.period)
        self.emit[mu] = time

        # wait for the result slot before the first product can write it
        wait = min(e.last for e in products) + WRITE_AT
        while wait % self.period in self.control_busy["wait"]:
            wait -= 1
        self.control_busy["wait"].add(wait % self.period)
        self.wait_out[mu] = wait

    def run(self, assumed=None):
        """Place the site. The tails of the links go first, from assumed times at which their
        staple sums are complete, and the staples then fill the lanes around them."""
        self.assumed = assumed
        if assumed:
            self.reserving = True
            self.place_items(reserved=True)
            self.reserving = False
        self.place_items(reserved=False)
        if assumed:
            for mu in range(4):
                ready = max(max(self.sum_writes[9 * mu + k]) for k in range(9)) + SUM_LATENCY - SPECIAL_AT
                if ready > assumed[mu]:
                    raise LateSum(mu, ready)
        self.check()
        self.allocate()

    def place_items(self, reserved):
        inside = False
        for kind, item in self.graph.order:
            if kind == "stage":
                continue
            if kind == "late":
                inside = item
                continue
            if self.assumed and inside != reserved:
                continue
            if kind == "entry":
                pending = [self.graph.stages[key[1]] for a, b, _, _, _ in item.terms for key in (a, b)
                           if key[0] == "w" and self.graph.stages[key[1]].start is None]
                if pending:
                    # stage just ahead of the first lane slot that the entry could take
                    ready = self.term_ready(item, skip_stages=True)
                    anchor = self.anchor(item)
                    ready = [max(r, anchor) for r in ready]
                    _, _, times = self.best_slot(item, min(ready), len(item.terms), ready)
                    slot = times[0]
                    for stage in dict.fromkeys(pending):
                        self.place_stage(stage, slot - STAGE_BEATS)
                self.place_entry(item)
            elif kind == "start":
                self.place_start(item)
            else:
                self.place_emit(item)

    def check(self):
        period = self.period
        last_time = max([e.last + SPECIAL_AT + 2 for e in self.graph.entries] + list(self.emit.values()))
        if last_time >= 2 * period:
            raise RuntimeError(f"a site spans {last_time} cycles, more than two periods of {period}")
        # the next site's staples must not add into a sum before this site has read it
        for index, writes in self.sum_writes.items():
            key = ("sum", index)
            if self.last_read[key] >= min(writes) - SPECIAL_AT + period:
                raise RuntimeError(f"sum {index} is still read when the next site writes it")
        for mu in range(4):
            reads = [self.last_read[("coef", mu, n)] for n in range(3)]
            if max(reads) >= self.coefficient_start[mu] + self.coefficient_latency + period:
                raise RuntimeError(f"coefficients of link {mu} are overwritten before use")
            inputs = [e.last + SPECIAL_AT for e in self.graph.entries
                      if e.special and e.special[0] == "coefficient" and e.special[1] // 8 == mu]
            if self.coefficient_start[mu] >= min(inputs) + period:
                raise RuntimeError(f"inputs of link {mu} are overwritten before the start")
        for mu in range(4):
            if self.emit[mu] >= self.wait_out[mu] + period:
                raise RuntimeError(f"result slot of link {mu} is still taken")
        for stage in self.graph.stages.values():
            if stage.slot >= 4 and stage.start + STAGE_BEATS > period + min(
                    s.start for s in self.graph.stages.values() if s.slot == stage.slot):
                raise RuntimeError(f"slot {stage.slot} is staged after the next site needs it")

    # lane result words and link regions, reused once their last reader has issued
    def allocate(self):
        period = self.period

        def assign(intervals):
            registers = []
            placement = {}
            for start, end, key in sorted(intervals):
                if end - start >= period:
                    raise RuntimeError(f"{key} lives {end - start} cycles, a period or more")
                cycles = {t % period for t in range(start, end + 1)}
                for index, used in enumerate(registers):
                    if not used & cycles:
                        used |= cycles
                        placement[key] = index
                        break
                else:
                    registers.append(set(cycles))
                    placement[key] = len(registers) - 1
            return placement, len(registers)

        self.word_of = {}
        self.bank_words = 0
        for lane in range(self.multipliers):
            intervals = [(e.last, self.last_read[e.dest], e.dest) for e in self.graph.entries
                         if e.dest is not None and e.lane == lane]
            placement, count = assign(intervals)
            self.word_of.update(placement)
            self.bank_words = max(self.bank_words, count)
        intervals = []
        for stage in self.graph.stages.values():
            end = max(self.last_read.get(("w", stage.key, w), stage.start + STAGE_BEATS) for w in range(6))
            intervals.append((stage.start, end, stage.key))
        placement, self.region_count = assign(intervals)
        for key, region in placement.items():
            self.graph.stages[key].region = region

    def sum_flags(self):
        """First and last contribution to every staple sum word, by write time."""
        flags = {}
        by_index = {}
        for entry in self.graph.entries:
            if entry.special and entry.special[0] == "sum":
                by_index.setdefault(entry.special[1], []).append(entry)
        for index, contributors in by_index.items():
            contributors.sort(key=lambda e: e.last)
            for position, entry in enumerate(contributors):
                flags[id(entry)] = (position == 0, position == len(contributors) - 1)
        return flags


# coefficient unit: one issue a cycle, one register write a cycle

MUL_LATENCY = 4
SQRT_STEPS = 24
DIVIDE_STEPS = 26
UNIT_LATENCY = {"mul": MUL_LATENCY, "alu": 2, "max0": 2, "abs": 2, "out": 2,
                "sqrt": SQRT_STEPS + 3, "div": DIVIDE_STEPS + 3,
                "vector": arith.CORDIC_STEPS + 3, "rotate": arith.CORDIC_STEPS + 3}
UNIT_BUSY = {"sqrt": SQRT_STEPS + 2, "div": DIVIDE_STEPS + 2,
             "vector": arith.CORDIC_STEPS + 2, "rotate": arith.CORDIC_STEPS + 2}
UNIT_OF = {"sqrt": "root", "div": "root", "vector": "cordic", "rotate": "cordic"}
COEFFICIENT_CONSTANTS = (["zero", "one", "half", "third", "sqrt3", "inv6", "inv24", "inv120"]
                         + [f"cos{k}" for k in range(7)] + [f"sinc{k}" for k in range(7)])


def constant_value(name):
    table = {"zero": 0, "one": arith.ONE, "half": arith.ONE >> 1, "third": arith.THIRD,
             "sqrt3": arith.SQRT3, "inv6": arith.INV6, "inv24": arith.INV24, "inv120": arith.INV120}
    if name in table:
        return table[name]
    if name.startswith("cos"):
        return arith.COS_SERIES[int(name[3:])]
    return arith.SINC_SERIES[int(name[4:])]


class CoefficientOp:
    def __init__(self, kind, a=None, b=None, shift=0, subtract=False, out=None, flip=False):
        self.kind = kind
        self.a = a
        self.b = b
        self.shift = shift
        self.subtract = subtract
        self.out = out
        self.flip = flip
        self.results = []
        self.issue = None


class CoefficientProgram:
    """The operations of arith.coefficients, in dataflow form."""

    def __init__(self):
        self.ops = []

    def op(self, kind, a=None, b=None, results=1, **options):
        operation = CoefficientOp(kind, a, b, **options)
        operation.results = [("r", len(self.ops), n) for n in range(results)]
        self.ops.append(operation)
        return operation.results[0] if results == 1 else operation.results

    def mul(self, a, b):
        return self.op("mul", a, b)

    def add(self, a, b, shift=0):
        return self.op("alu", a, b, shift=shift)

    def sub(self, a, b, shift=0):
        return self.op("alu", a, b, shift=shift, subtract=True)


def const(name):
    return ("k", name)


def build_coefficient_program():
    program = CoefficientProgram()
    mul = program.mul
    add = program.add
    sub = program.sub
    c1 = ("in", 0)
    trace = ("in", 1)

    # small-Q series
    c0 = mul(trace, const("third"))
    c0c1 = mul(c0, c1)
    c1c1 = mul(c1, c1)
    small = [
        (const("one"), sub(mul(c0c1, const("inv120")), mul(c0, const("inv6")))),
        (mul(c0, const("inv24")), add(sub(const("one"), mul(c1, const("inv6"))), mul(c1c1, const("inv120")))),
        (sub(mul(c1, const("inv24")), const("half")), mul(c0, const("inv120"))),
    ]

    # theta
    magnitude = program.op("abs", c0)
    p = mul(c1, const("third"))
    cube = mul(mul(p, p), p)
    y2 = program.op("max0", sub(cube, mul(magnitude, magnitude), shift=2))
    theta = program.op("vector", magnitude, program.op("sqrt", y2))

    # u and w
    cos_phi, sin_phi = program.op("rotate", mul(theta, const("third")), results=2)
    r = program.op("sqrt", p)
    u = mul(r, cos_phi)
    w = mul(mul(r, const("sqrt3")), sin_phi)
    u2 = mul(u, u)
    w2 = mul(w, w)

    def horner(prefix):
        value = const(f"{prefix}6")
        for k in range(5, -1, -1):
            value = add(mul(value, w2), const(f"{prefix}{k}"))
        return value

    cos_w = horner("cos")
    xi = horner("sinc")
    cos_u, sin_u = program.op("rotate", u, results=2)
    cos_2u = sub(mul(cos_u, cos_u), mul(sin_u, sin_u))
    sin_2u = add(mul(cos_u, sin_u), const("zero"), shift=1)

    def times_back(re, im):
        return (add(mul(cos_u, re), mul(sin_u, im)), sub(mul(cos_u, im), mul(sin_u, re)))

    twice_u = add(u, const("zero"), shift=1)
    thrice_u2 = add(u2, u2, shift=1)
    diff = sub(u2, w2)
    eight_u2 = add(u2, const("zero"), shift=3)
    first = times_back(mul(eight_u2, cos_w), mul(mul(twice_u, add(thrice_u2, w2)), xi))
    h0 = (add(mul(diff, cos_2u), first[0]), add(mul(diff, sin_2u), first[1]))
    second = times_back(mul(twice_u, cos_w), sub(const("zero"), mul(sub(thrice_u2, w2), xi)))
    h1 = (sub(mul(twice_u, cos_2u), second[0]), sub(mul(twice_u, sin_2u), second[1]))
    third = times_back(cos_w, mul(add(twice_u, u), xi))
    h2 = (sub(cos_2u, third[0]), sub(sin_2u, third[1]))
    inverse = program.op("div", sub(add(u2, u2, shift=3), w2))
    analytic = [(mul(h[0], inverse), mul(h[1], inverse)) for h in (h0, h1, h2)]

    # outputs: branch select, sign of c0, rounding
    flips = [(False, True), (True, False), (False, True)]
    for j in range(3):
        for part in range(2):
            program.op("out", small[j][part], analytic[j][part], results=0, out=2 * j + part, flip=flips[j][part])
    return program


class CoefficientSchedule:
    def __init__(self, program):
        self.program = program
        self.length = 0
        self.registers = 0

    def run(self):
        ops = self.program.ops
        ready = {("in", 0): 0, ("in", 1): 0}
        consumers = {}
        for op in ops:
            for key in (op.a, op.b):
                if key is not None and key[0] == "r":
                    consumers.setdefault(key, []).append(op)
        depth = {}
        for op in reversed(ops):
            best = 0
            for key in op.results:
                for reader in consumers.get(key, []):
                    best = max(best, depth[id(reader)])
            depth[id(op)] = UNIT_LATENCY[op.kind] + best
        pending = sorted(ops, key=lambda o: -depth[id(o)])
        unit_queue = {"root": [], "cordic": []}
        for op in pending:
            if op.kind in UNIT_OF:
                unit_queue[UNIT_OF[op.kind]].append(op)
        writes = set()
        unit_free = {"root": 0, "cordic": 0}
        time = 0
        while pending:
            for op in pending:
                if any(key is not None and ready.get(key, 1 << 30) > time
                       for key in (op.a, op.b) if key is None or key[0] != "k"):
                    continue
                unit = UNIT_OF.get(op.kind)
                if unit and (unit_free[unit] > time or unit_queue[unit][0] is not op):
                    continue
                latency = UNIT_LATENCY[op.kind]
                bank = "mul" if op.kind == "mul" else "alu"
                slots = [(bank, time + latency - 1 + n) for n in range(len(op.results))]
                if any(slot in writes for slot in slots):
                    continue
                op.issue = time
                writes.update(slots)
                for n, key in enumerate(op.results):
                    ready[key] = time + latency + n
                if unit:
                    unit_free[unit] = time + UNIT_BUSY[op.kind]
                    unit_queue[unit].pop(0)
                pending.remove(op)
                break
            time += 1
        self.length = max(op.issue + UNIT_LATENCY[op.kind] + len(op.results) for op in ops)
        self.allocate(consumers)

    def allocate(self, consumers):
        """Multiplier results and the rest go to separate banks, so each bank has one write port.

        Registers 0 and 1 of the other bank hold the inputs. A result reuses a register once
        its last reader has issued.
        """
        last_read = {}
        for op in self.program.ops:
            for key in (op.a, op.b):
                if key is not None and key[0] in ("r", "in"):
                    last_read[key] = max(last_read.get(key, 0), op.issue)
        self.register_of = {("in", 0): ("alu", 0), ("in", 1): ("alu", 1)}
        busy = {"mul": [], "alu": [last_read[("in", 0)], last_read[("in", 1)]]}
        results = []
        for op in self.program.ops:
            bank = "mul" if op.kind == "mul" else "alu"
            for n, key in enumerate(op.results):
                results.append((op.issue + UNIT_LATENCY[op.kind] - 1 + n, bank, key))
        results.sort()
        for write, bank, key in results:
            end = last_read.get(key, write)
            for register, free in enumerate(busy[bank]):
                if free < write:
                    busy[bank][register] = end
                    self.register_of[key] = (bank, register)
                    break
            else:
                busy[bank].append(end)
                self.register_of[key] = (bank, len(busy[bank]) - 1)
        self.registers = {bank: len(used) for bank, used in busy.items()}


# microprogram encoding

def bits_for(count):
    return max(1, (count - 1).bit_length())


class Field:
    def __init__(self, name, width):
        self.name = name
        self.width = width


def pack(fields, values):
    word = 0
    position = 0
    for field in reversed(fields):
        value = values.get(field.name, 0)
        if value < 0 or value >= (1 << field.width):
            raise ValueError(f"{field.name} = {value} does not fit {field.width} bits")
        word |= value << position
        position += field.width
    return word


def struct_text(name, fields):
    lines = [f"  typedef struct packed {{"]
    for field in fields:
        if field.width == 1:
            lines.append(f"    logic {field.name};")
        else:
            lines.append(f"    logic [{field.width - 1}:0] {field.name};")
    lines.append(f"  }} {name};")
    return "\n".join(lines)


class ArrayEncoding:
    """Operand sources: lane banks, link regions, staple sums, coefficients, constants."""

    def __init__(self, schedule):
        self.schedule = schedule
        self.multipliers = schedule.multipliers
        self.bank_words = max(1, schedule.bank_words)
        self.regions = schedule.region_count
        self.region_base = self.multipliers * self.bank_words
        self.sum_base = self.region_base + 6 * self.regions
        self.coefficient_base = self.sum_base + 36
        self.constant_base = self.coefficient_base + 12
        self.sources = self.constant_base + len(CONSTANTS)

    def source(self, key):
        if key[0] == "const":
            return self.constant_base + CONSTANTS.index(key[1])
        if key[0] == "w":
            return self.region_base + 6 * self.schedule.graph.stages[key[1]].region + key[2]
        if key[0] == "sum":
            return self.sum_base + key[1]
        if key[0] == "coef":
            return self.coefficient_base + 3 * key[1] + key[2]
        producer = self.schedule.producer_lane[key]
        return producer * self.bank_words + self.schedule.word_of[key]


def lane_fields(source_bits, dest_bits):
    return [Field("valid", 1), Field("a", source_bits), Field("b", source_bits), Field("conj_a", 1),
            Field("conj_b", 1), Field("negate", 1), Field("first", 1), Field("last", 1), Field("accumulator", 1),
            Field("shift", 3),
            Field("real_only", 1), Field("dest_valid", 1), Field("dest", dest_bits), Field("special", 2),
            Field("index", 6), Field("sum_first", 1), Field("sum_last", 1)]


def control_fields(slot_bits, region_bits):
    return [Field("stage_valid", 1), Field("stage_slot", slot_bits), Field("stage_beat", 2),
            Field("stage_region", region_bits), Field("stage_previous", 1), Field("stage_free", 1),
            Field("wait_valid", 1), Field("wait_slot", 2), Field("wait_previous", 1),
            Field("emit_valid", 1), Field("emit_slot", 2), Field("emit_previous", 1),
            Field("start_valid", 1), Field("start_unit", 1), Field("start_link", 2)]


SPECIAL_KIND = {"sum": 1, "out": 2, "coefficient": 3}


def port_tables(schedule, encoding):
    """Global sources read by each lane port, in a fixed order; the program gives indexes into these."""
    schedule.producer_lane = {e.dest: e.lane for e in schedule.graph.entries if e.dest is not None}
    tables = {}
    for entry in schedule.graph.entries:
        for a, b, _, _, _ in entry.terms:
            tables.setdefault((entry.lane, "a"), set()).add(encoding.source(a))
            tables.setdefault((entry.lane, "b"), set()).add(encoding.source(b))
    return {key: sorted(values) for key, values in tables.items()}


def encode_array(schedule, encoding, lanes_max, tables):
    period = schedule.period
    flags = schedule.sum_flags()
    words = [{"lanes": [dict() for _ in range(lanes_max)], "control": dict()} for _ in range(period)]

    def control(time):
        return words[time % period]["control"]

    for entry in schedule.graph.entries:
        for k, (a, b, conj_a, conj_b, negate) in enumerate(entry.terms):
            values = words[entry.times[k] % period]["lanes"][entry.lane]
            if values:
                raise RuntimeError(f"lane {entry.lane} used twice at cycle {entry.times[k] % period}")
            values.update(valid=1, a=tables[(entry.lane, "a")].index(encoding.source(a)),
                          b=tables[(entry.lane, "b")].index(encoding.source(b)), conj_a=conj_a, conj_b=conj_b,
                          negate=negate, first=int(k == 0), last=int(k == len(entry.terms) - 1),
                          accumulator=entry.accumulator,
                          shift=SHIFT_CODES[entry.shift], real_only=int(entry.real))
            if entry.dest is not None:
                values.update(dest_valid=1, dest=schedule.word_of[entry.dest])
            if entry.special:
                kind = entry.special[0]
                values["special"] = SPECIAL_KIND[kind]
                if kind == "sum":
                    first, last = flags[id(entry)]
                    values.update(index=entry.special[1], sum_first=int(first), sum_last=int(last))
                elif kind == "out":
                    mu = entry.special[1]
                    values["index"] = 6 * mu + entry.special[2]
                else:
                    values["index"] = entry.special[1]
    for stage in schedule.graph.stages.values():
        for beat in range(STAGE_BEATS):
            time = stage.start + beat
            control(time).update(stage_valid=1, stage_slot=stage.slot, stage_beat=beat, stage_region=stage.region,
                                 stage_previous=time // period, stage_free=int(stage.free and beat == STAGE_BEATS - 1))
    for mu in range(4):
        wait = schedule.wait_out[mu]
        control(wait).update(wait_valid=1, wait_slot=mu, wait_previous=wait // period)
        emit = schedule.emit[mu]
        control(emit).update(emit_valid=1, emit_slot=mu, emit_previous=emit // period)
        start = schedule.coefficient_start[mu]
        control(start).update(start_valid=1, start_unit=mu % schedule.units, start_link=mu)
    return words


COEFFICIENT_OPS = {"none": 0, "mul": 1, "alu": 2, "max0": 3, "abs": 4, "out": 5, "sqrt": 6, "div": 7,
                   "vector": 8, "rotate": 9}


def coefficient_fields(source_bits, register_bits):
    return [Field("op", 4), Field("a", source_bits), Field("b", source_bits), Field("shift", 2),
            Field("subtract", 1), Field("flip", 1), Field("out", 3), Field("dest", register_bits),
            Field("dest_second", register_bits)]


def encode_coefficients(schedule, multiplier_registers, other_registers):
    def source(key):
        if key is None:
            return 0
        if key[0] == "k":
            return multiplier_registers + other_registers + COEFFICIENT_CONSTANTS.index(key[1])
        bank, register = schedule.register_of[key]
        return register if bank == "mul" else multiplier_registers + register

    words = [dict() for _ in range(schedule.length)]
    for op in schedule.program.ops:
        values = {"op": COEFFICIENT_OPS[op.kind], "a": source(op.a), "b": source(op.b), "shift": op.shift,
                  "subtract": int(op.subtract), "flip": int(op.flip), "out": op.out or 0}
        if op.results:
            values["dest"] = schedule.register_of[op.results[0]][1]
        if len(op.results) > 1:
            values["dest_second"] = schedule.register_of[op.results[1]][1]
        words[op.issue] = values
    return words


def plan(multipliers):
    coefficient = CoefficientSchedule(build_coefficient_program())
    coefficient.run()
    units = 1 if multipliers == 2 else 2
    latency = coefficient.length + 1
    terms = sum(len(e.terms) for e in build_site().entries)
    period = -(-terms // multipliers)
    while period <= 2 * terms // multipliers:
        # assume the sums of link mu complete at (mu + 1) quarters of the period, then correct
        assumed = {mu: (mu + 1) * period // 4 for mu in range(4)}
        try:
            for _ in range(16):
                schedule = ModuloSchedule(build_site(), multipliers, period, latency, units)
                try:
                    schedule.run(assumed=assumed)
                    return schedule, coefficient
                except LateSum as late:
                    assumed[late.mu] = late.ready + 2
            raise RuntimeError("the staple sums do not settle")
        except RuntimeError as error:
            print(f"  period {period}: {error}", flush=True)
            period += 2
    raise RuntimeError("no period fits")


def package_text(plans, coefficient):
    lanes_max = max(plans)
    encodings = {m: ArrayEncoding(s) for m, s in plans.items()}
    tables = {m: port_tables(s, encodings[m]) for m, s in plans.items()}
    port_width = max(len(t) for m in tables for t in tables[m].values())
    source_bits = bits_for(port_width)
    dest_bits = bits_for(max(e.bank_words for e in encodings.values()))
    region_bits = bits_for(max(e.regions for e in encodings.values()))
    lane = lane_fields(source_bits, dest_bits)
    control = control_fields(6, region_bits)
    lane_width = sum(f.width for f in lane)
    multiplier_registers = coefficient.registers["mul"]
    other_registers = coefficient.registers["alu"]
    register_bits = bits_for(max(multiplier_registers, other_registers))
    coefficient_sources = multiplier_registers + other_registers + len(COEFFICIENT_CONSTANTS)
    coefficient_source_bits = bits_for(coefficient_sources)
    coefficient_layout = coefficient_fields(coefficient_source_bits, register_bits)
    pc_bits = bits_for(max(s.length for s in plans.values()) + 1)

    out = ["// Generated by model/schedule.py from the site schedule; do not edit.", "",
           "package engine_program_pkg;", ""]
    out.append(f"  localparam int LANES_MAX = {lanes_max};")
    out.append(f"  localparam int SOURCE_BITS = {source_bits};")
    out.append(f"  localparam int DEST_BITS = {dest_bits};")
    out.append(f"  localparam int REGION_BITS = {region_bits};")
    out.append(f"  localparam int PC_BITS = {pc_bits};")
    out.append(f"  localparam int LANE_BITS = {lane_width};")
    for name, attribute in (("PERIOD", "length"),):
        values = ", ".join(str(getattr(plans[m], attribute)) if m in plans else "0" for m in range(5))
        out.append(f"  localparam int {name} [5] = '{{{values}}};")
    for name, attribute in (("BANK_WORDS", "bank_words"), ("REGIONS", "regions"), ("REGION_BASE", "region_base"),
                            ("SUM_BASE", "sum_base"), ("COEFFICIENT_BASE", "coefficient_base"),
                            ("CONSTANT_BASE", "constant_base"), ("SOURCES", "sources")):
        values = ", ".join(str(getattr(encodings[m], attribute)) if m in plans else "0" for m in range(5))
        out.append(f"  localparam int {name} [5] = '{{{values}}};")
    units = ", ".join(str(plans[m].units) if m in plans else "0" for m in range(5))
    out.append(f"  localparam int UNITS [5] = '{{{units}}};")
    lags = ", ".join("1" if m in plans else "0" for m in range(5))
    out.append(f"  localparam int LAG [5] = '{{{lags}}};")
    out.append(f"  localparam int PORT_WIDTH = {port_width};")
    out.append("")
    out.append("  // sources that each lane port reads, as indexes of the engine's source list")
    index_bits = bits_for(max(e.sources for e in encodings.values()))
    fields = lanes_max * 2 * port_width
    out.append(f"  localparam int SOURCE_INDEX_BITS = {index_bits};")
    out.append(f"  localparam int PORT_TABLE_BITS = {fields * index_bits};")
    out.append(f"  localparam int PORT_COUNT_BITS = {lanes_max * 2 * 8};")
    for m in range(2, 5):
        table_value = 0
        count_value = 0
        for (lane_index, port), table in tables.get(m, {}).items():
            row = lane_index * 2 + int(port == "b")
            count_value |= len(table) << (8 * row)
            for index, value in enumerate(table):
                table_value |= value << (index_bits * (row * port_width + index))
        out.append(f"  localparam logic [PORT_TABLE_BITS-1:0] PORT_TABLE_{m} = {fields * index_bits}'h{table_value:x};")
        out.append(f"  localparam logic [PORT_COUNT_BITS-1:0] PORT_COUNT_{m} = {lanes_max * 16}'h{count_value:x};")
    out.append("")
    out.append(f"  localparam int COEFFICIENT_LENGTH = {coefficient.length};")
    out.append(f"  localparam int COEFFICIENT_PC_BITS = {bits_for(coefficient.length + 1)};")
    out.append(f"  localparam int MULTIPLIER_REGISTERS = {multiplier_registers};")
    out.append(f"  localparam int OTHER_REGISTERS = {other_registers};")
    out.append(f"  localparam int REGISTER_BITS = {register_bits};")
    out.append(f"  localparam int COEFFICIENT_SOURCE_BITS = {coefficient_source_bits};")
    out.append(f"  localparam int COEFFICIENT_CONSTANTS = {len(COEFFICIENT_CONSTANTS)};")
    out.append(f"  localparam int WORD_BITS = {arith.WORD_BITS};")
    out.append(f"  localparam int FRAC = {arith.FRAC};")
    out.append(f"  localparam int CORDIC_STEPS = {arith.CORDIC_STEPS};")
    out.append(f"  localparam int SQRT_STEPS = {SQRT_STEPS};")
    out.append(f"  localparam int DIVIDE_STEPS = {DIVIDE_STEPS};")
    out.append(f"  localparam logic [{arith.WORD_BITS - 1}:0] CORDIC_GAIN_INV = {arith.WORD_BITS}'d{arith.CORDIC_GAIN_INV};")
    out.append("")
    out.append(struct_text("lane_word_t", lane))
    out.append("")
    out.append(struct_text("control_word_t", control))
    out.append("")
    out.append("  typedef struct packed {")
    out.append("    lane_word_t [LANES_MAX-1:0] lanes;")
    out.append("    control_word_t control;")
    out.append("  } array_word_t;")
    out.append("")
    out.append(struct_text("coefficient_word_t", coefficient_layout))
    out.append("")

    control_width = sum(f.width for f in control)
    word_width = lanes_max * lane_width + control_width
    out.append("  function automatic array_word_t array_word(input int multipliers, input logic [PC_BITS-1:0] pc);")
    out.append(f"    logic [{word_width - 1}:0] word;")
    out.append("    word = '0;")
    out.append("    case (multipliers)")
    for m, schedule in sorted(plans.items()):
        words = encode_array(schedule, encodings[m], lanes_max, tables[m])
        out.append(f"      {m}: begin")
        out.append("        case (pc)")
        for cycle, word in enumerate(words):
            value = 0
            for lane_index in range(lanes_max - 1, -1, -1):
                value = (value << lane_width) | pack(lane, word["lanes"][lane_index])
            value = (value << control_width) | pack(control, word["control"])
            if value:
                out.append(f"          {pc_bits}'d{cycle}: word = {word_width}'h{value:x};")
        out.append("          default: word = '0;")
        out.append("        endcase")
        out.append("      end")
    out.append("      default: word = '0;")
    out.append("    endcase")
    out.append("    return array_word_t'(word);")
    out.append("  endfunction")
    out.append("")

    coefficient_width = sum(f.width for f in coefficient_layout)
    words = encode_coefficients(coefficient, multiplier_registers, other_registers)
    out.append("  function automatic coefficient_word_t coefficient_word(input logic [COEFFICIENT_PC_BITS-1:0] pc);")
    out.append(f"    logic [{coefficient_width - 1}:0] word;")
    out.append("    case (pc)")
    for cycle, values in enumerate(words):
        value = pack(coefficient_layout, values)
        if value:
            out.append(f"      {bits_for(coefficient.length + 1)}'d{cycle}: word = {coefficient_width}'h{value:x};")
    out.append("      default: word = '0;")
    out.append("    endcase")
    out.append("    return coefficient_word_t'(word);")
    out.append("  endfunction")
    out.append("")
    out.append(f"  function automatic logic [{arith.WORD_BITS - 1}:0] coefficient_constant(input int index);")
    out.append("    case (index)")
    for index, name in enumerate(COEFFICIENT_CONSTANTS):
        value = constant_value(name) & ((1 << arith.WORD_BITS) - 1)
        out.append(f"      {index}: coefficient_constant = {arith.WORD_BITS}'h{value:x};")
    out.append("      default: coefficient_constant = '0;")
    out.append("    endcase")
    out.append("  endfunction")
    out.append("")
    out.append(f"  function automatic logic [{arith.WORD_BITS - 1}:0] cordic_angle(input int step);")
    out.append("    case (step)")
    for step, value in enumerate(arith.CORDIC_ATAN):
        out.append(f"      {step}: cordic_angle = {arith.WORD_BITS}'h{value:x};")
    out.append("      default: cordic_angle = '0;")
    out.append("    endcase")
    out.append("  endfunction")
    out.append("")
    out.append("endpackage")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="write the engine microprogram package")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl",
                                                         "engine", "engine_program_pkg.sv"))
    parser.add_argument("--multipliers", default="2,3,4")
    arguments = parser.parse_args()
    plans = {}
    coefficient = None
    for value in arguments.multipliers.split(","):
        multipliers = int(value)
        schedule, coefficient = plan(multipliers)
        plans[multipliers] = schedule
        print(f"multipliers {multipliers}: {schedule.length} cycles a site, {schedule.bank_words} words a lane, "
              f"{schedule.region_count} link regions", flush=True)
        for mu in range(4):
            sums = max(max(schedule.sum_writes[9 * mu + k]) for k in range(9)) + SUM_LATENCY - SPECIAL_AT
            print(f"  link {mu}: sums ready {sums}, coefficients start {schedule.coefficient_start[mu]}, "
                  f"result out {schedule.emit[mu]}", flush=True)
    print(f"coefficient unit: {coefficient.length} cycles, registers {coefficient.registers}", flush=True)
    with open(arguments.output, "w") as handle:
        handle.write(package_text(plans, coefficient))
    print(f"wrote {arguments.output}")


if __name__ == "__main__":
    main()
