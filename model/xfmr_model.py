#!/usr/bin/env python3
# ============================================================================
# xfmr_model.py : bit-exact reference model of xfmr_engine
# ============================================================================

import argparse
import collections
import sys

TRANSFORMERS = 16
TERMINALS    = 6
LIMBS        = 3
SEGMENTS     = 5
BREAKPOINTS  = 4

# window selects: low and high halves of the 128-bit words
COEF_SELECT  = ((0, 1), (2, 3))
MAG_SELECT   = (4, 5)
STATE_SELECT = (6, 7)

REBUILD_LIMIT = 150


# ============================================================================
# Arithmetic
# ============================================================================

def rnd(value, shift):
    """Divide by 2**shift, rounding half away from zero."""
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((half - value) >> shift)


def sat(value, width):
    """Clamp to the range of a width-bit signed integer."""
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def reciprocal(pivot):
    """Pivot reciprocal trunc(2**30 / pivot), 2**31 - 1 for a zero pivot."""
    if pivot == 0:
        return (1 << 31) - 1
    quotient = (1 << 30) // abs(pivot)
    return quotient if pivot > 0 else -quotient


def segment(flux, breakpoints):
    """Number of breakpoints at or below flux >>> 8, taken as written."""
    level = flux >> 8
    return sum(1 for breakpoint in breakpoints if level >= breakpoint)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    return value & ((1 << width) - 1)


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= unsigned(value, width) << (width * index)
    return word


def unpack(word, width, count):
    return [signed(word >> (width * index), width) for index in range(count)]


class Events(collections.Counter):
    """Counts of rounding ties, saturations and special pivots."""

    def rounded(self, name, value, shift, rounding):
        if value % (1 << shift) == 1 << (shift - 1):
            self[name + " tie " + ("+" if value > 0 else "-")] += 1
        return rounding(value, shift)

    def saturated(self, name, value, width):
        result = sat(value, width)
        if result != value:
            self[name + " sat " + ("+" if value > 0 else "-")] += 1
        return result


# ============================================================================
# Memory words
# ============================================================================

def ytt_entry(row, column):
    return 6 * column + row


def ytc_entry(terminal, limb):
    return 36 + 6 * limb + terminal


def ycc_entry(row, column):
    return 54 + 3 * column + row


def leakage_entries(ytt, ytc, ycc):
    entries = [0] * 63
    for row in range(TERMINALS):
        for column in range(TERMINALS):
            entries[ytt_entry(row, column)] = ytt[row][column]
        for limb in range(LIMBS):
            entries[ytc_entry(row, limb)] = ytc[row][limb]
    for row in range(LIMBS):
        for column in range(LIMBS):
            entries[ycc_entry(row, column)] = ycc[row][column]
    return entries


def entry_halves(entries, first_word):
    """16-bit entries, eight to a 128-bit word: {(word, half): 64-bit data}."""
    halves = {}
    for start in range(0, len(entries), 4):
        word = first_word + start // 8
        half = (start // 4) % 2
        halves[(word, half)] = pack(entries[start:start + 4], 16)
    return halves


def table_words(breakpoints, offsets, conductances):
    """Magnetizing table of one transformer: {word: 128-bit data}."""
    words = {}
    for limb in range(LIMBS):
        words[limb] = pack(breakpoints[limb], 32)
        words[8 + limb] = pack(conductances[limb], 16)
    for seg in range(SEGMENTS):
        words[3 + seg] = pack([offsets[limb][seg] for limb in range(LIMBS)], 32)
    return words


def state_words(voltages, history, flux):
    """State of one transformer: {word: 64-bit data}."""
    words = {}
    for beat in range(3):
        words[beat] = pack(voltages[2 * beat:2 * beat + 2], 32)
        words[3 + beat] = pack(history[2 * beat:2 * beat + 2], 32)
    flux_word = pack(flux, 40)
    words[6] = flux_word & ((1 << 64) - 1)
    words[7] = flux_word >> 64
    return words


class Memory:
    """The eight SRAMs as seen through the window: {(select, address): data}."""

    def __init__(self):
        self.words = {}

    def write(self, select, address, data):
        self.words[(select, address)] = data

    def read(self, select, address):
        if (select, address) not in self.words:
            raise KeyError("memory %d word %d read before it was written" % (select, address))
        return self.words[(select, address)]

    def write_wide(self, selects, address, data):
        self.write(selects[0], address, data & ((1 << 64) - 1))
        self.write(selects[1], address, data >> 64)

    def read_wide(self, selects, address):
        return self.read(selects[0], address) | self.read(selects[1], address) << 64

    def write_entries(self, selects, base, entries, first_word):
        for (word, half), data in entry_halves(entries, first_word).items():
            self.write(selects[half], base + word, data)

    def read_entries(self, selects, base, count, first_word):
        entries = []
        for start in range(0, count, 4):
            word = first_word + start // 8
            half = (start // 4) % 2
            data = self.read(selects[half], base + word)
            entries += unpack(data, 16, min(4, count - start))
        return entries


# ============================================================================
# Rebuild
# ============================================================================

def rebuild_matrix(leakage, conductances, rounding=rnd, divide=reciprocal, events=None):
    """Norton matrix, 36 entries in column-major order."""
    events = Events() if events is None else events
    matrix = [[0] * 9 for _ in range(9)]
    for row in range(TERMINALS):
        for column in range(TERMINALS):
            matrix[row][column] = leakage[ytt_entry(row, column)]
        for limb in range(LIMBS):
            matrix[row][6 + limb] = leakage[ytc_entry(row, limb)]
            matrix[6 + limb][row] = leakage[ytc_entry(row, limb)]
    for row in range(LIMBS):
        for column in range(LIMBS):
            value = leakage[ycc_entry(row, column)]
            if row == column:
                value = events.saturated("diagonal", value + conductances[row], 16)
            matrix[6 + row][6 + column] = value

    for pivot in (6, 7, 8):
        remaining = [index for index in range(9) if index < 6 or index > pivot]
        diagonal = matrix[pivot][pivot]
        events["pivot %s" % {0: "zero", 1: "one", 32767: "max"}.get(diagonal, "other")] += 1
        if diagonal < 0:
            events["pivot negative"] += 1
        quotient = divide(diagonal)

        scaled = {}
        for column in remaining:
            product = events.rounded("scale", matrix[pivot][column] * quotient, 16, rounding)
            scaled[column] = events.saturated("scale", product, 16)

        for row in remaining:
            for column in remaining:
                product = events.rounded("update", matrix[row][pivot] * scaled[column], 14, rounding)
                matrix[row][column] = events.saturated("update", matrix[row][column] - product, 16)

    return [matrix[row][column] for column in range(TERMINALS) for row in range(TERMINALS)]


def matrix_beats(norton):
    return [pack(norton[4 * beat:4 * beat + 4], 16) for beat in range(9)]


# ============================================================================
# Engine
# ============================================================================

class Engine:
    """Registers and memories of one engine, advanced one step at a time."""

    def __init__(self, memory, active_bank=0, segments=None,
                 rounding=rnd, divide=reciprocal, count_segments=segment):
        self.memory = memory
        self.active_bank = active_bank
        self.segments = [list(seg) for seg in (segments or [[0, 0, 0]] * TRANSFORMERS)]
        self.pending_since = {}
        self.pingpong = 0
        self.last_rebuilt = 15
        self.step_count = 0
        self.rebuild_count = 0
        self.defer_count = 0
        self.max_wait = 0
        self.rounding = rounding
        self.divide = divide
        self.count_segments = count_segments
        self.events = Events()

    # registers
    def segment_register(self, transformer):
        first, second, third = self.segments[transformer]
        return first | second << 3 | third << 6

    def pending(self):
        return sum(1 << transformer for transformer in self.pending_since)

    def bank(self, transformer):
        return (self.active_bank >> transformer) & 1

    # one transformer of a step
    def integrate(self, transformer, voltages):
        """History current beats of one transformer: [64-bit data] * 3."""
        base = 16 * transformer
        source = STATE_SELECT[self.pingpong]
        target = STATE_SELECT[1 - self.pingpong]
        events = self.events

        previous = unpack(self.memory.read(source, base) | self.memory.read(source, base + 1) << 64, 32, 4)
        history = unpack(sum(self.memory.read(source, base + 3 + beat) << (64 * beat) for beat in range(3)), 32, 6)
        flux = unpack(self.memory.read(source, base + 6) | self.memory.read(source, base + 7) << 64, 40, 3)

        # flux, segments and offset steps
        new_flux = []
        new_segments = []
        offset_steps = [0] * TERMINALS
        for limb in range(LIMBS):
            breakpoints = unpack(self.memory.read_wide(MAG_SELECT, base + limb), 32, BREAKPOINTS)
            value = events.saturated("flux", flux[limb] + voltages[limb] + previous[limb], 40)
            old = self.segments[transformer][limb]
            new = self.count_segments(value, breakpoints)
            old_offset = unpack(self.memory.read_wide(MAG_SELECT, base + 3 + old), 32, LIMBS)[limb]
            new_offset = unpack(self.memory.read_wide(MAG_SELECT, base + 3 + new), 32, LIMBS)[limb]
            offset_steps[limb] = events.saturated("offset", new_offset - old_offset, 32)
            new_flux.append(value)
            new_segments.append(new)

        # history currents
        norton = self.memory.read_entries(COEF_SELECT[self.bank(transformer)], base, 36, 0)
        new_history = []
        for row in range(TERMINALS):
            total = history[row] + offset_steps[row]
            for column in range(TERMINALS):
                product = events.rounded("product", norton[6 * column + row] * voltages[column], 13, self.rounding)
                total += events.saturated("product", product, 32)
            new_history.append(events.saturated("history", total, 32))

        # state and pending mark
        for word, data in state_words(voltages, new_history, new_flux).items():
            self.memory.write(target, base + word, data)
        if new_segments != self.segments[transformer]:
            events["segment change"] += 1
            self.mark_pending(transformer)
        self.segments[transformer] = new_segments
        return [pack(new_history[2 * beat:2 * beat + 2], 32) for beat in range(3)]

    # pending marks and rebuild
    def mark_pending(self, transformer):
        self.pending_since.setdefault(transformer, self.step_count)

    def choose_rebuild(self):
        for offset in range(1, TRANSFORMERS + 1):
            transformer = (self.last_rebuilt + offset) % TRANSFORMERS
            if transformer in self.pending_since:
                return transformer
        return None

    def rebuild(self, transformer):
        """New Norton matrix written to the idle bank: 36 entries."""
        base = 16 * transformer
        active = COEF_SELECT[self.bank(transformer)]
        idle = COEF_SELECT[1 - self.bank(transformer)]
        leakage = self.memory.read_entries(active, base, 63, 5)
        conductances = [unpack(self.memory.read_wide(MAG_SELECT, base + 8 + limb), 16, SEGMENTS)[seg]
                        for limb, seg in enumerate(self.segments[transformer])]
        norton = rebuild_matrix(leakage, conductances, self.rounding, self.divide, self.events)
        for word in range(5):
            self.memory.write_wide(idle, base + word, pack(norton[8 * word:8 * word + 8], 16))
        return norton

    def finish_step(self):
        """Rebuild and step boundary: (transformer, [64-bit beats]) or None."""
        result = None
        transformer = self.choose_rebuild()
        if transformer is not None:
            norton = self.rebuild(transformer)
            wait = self.step_count - self.pending_since.pop(transformer)
            self.max_wait = min(31, max(self.max_wait, wait))
            self.last_rebuilt = transformer
            self.rebuild_count += 1
            self.active_bank ^= 1 << transformer
            result = (transformer, matrix_beats(norton))

        self.defer_count += len(self.pending_since)
        self.pingpong ^= 1
        self.step_count += 1
        return result

    def run_step(self, voltages):
        """One step: voltages[t][6] for t = 0 to LAST; (history beats, matrix)."""
        history = [self.integrate(transformer, values) for transformer, values in enumerate(voltages)]
        return history, self.finish_step()


# ============================================================================
# Rebuild cycle estimate
# ============================================================================

def rebuild_schedule(multipliers=4, read_latency=2, divide_latency=17,
                     multiply_latency=3, start_allowance=4):
    """Cycle count of one rebuild as list-scheduled on the rebuild unit.

    Cycle 0 issues the first read. Each memory pair takes one read or write per
    cycle, read data are usable two cycles after the address. The diagonal add
    and saturation takes one cycle. The divider is radix 4 and takes 17 cycles
    for the 32-bit quotient. A multiplier accepts a product every cycle, its
    3-cycle latency includes the rounding and saturation of u, and a matrix
    update adds one cycle for the subtraction and saturation. A matrix beat is
    loaded into the output register once its four entries are final and is
    transferred in the next cycle. Operations are issued in order of their
    longest remaining path, so the next pivot's row and diagonal go first.
    start_allowance covers the cycles from the last history beat to the first
    read (drain and choice of the transformer), an assumption of this estimate.
    """
    operations = []

    def operation(unit, latency, depends):
        operations.append((unit, latency, list(depends)))
        return len(operations) - 1

    # reads: eight leakage words, three conductance words
    leakage_read = {word: operation("coefficient", read_latency, []) for word in range(5, 13)}
    table_read = [operation("table", read_latency, []) for _ in range(LIMBS)]

    def leakage_word(entry):
        return leakage_read[5 + entry // 8]

    current = {}
    for row in range(9):
        for column in range(9):
            if row < 6 and column < 6:
                source = leakage_word(ytt_entry(row, column))
            elif row < 6 or column < 6:
                source = leakage_word(ytc_entry(min(row, column), max(row, column) - 6))
            elif row != column:
                source = leakage_word(ycc_entry(row - 6, column - 6))
            else:
                source = operation("adder", 1, [leakage_word(ycc_entry(row - 6, row - 6)), table_read[row - 6]])
            current[(row, column)] = source

    # elimination
    divisions = []
    for pivot in (6, 7, 8):
        remaining = [index for index in range(9) if index < 6 or index > pivot]
        division = operation("divider", divide_latency, [current[(pivot, pivot)]])
        divisions.append(division)
        scaled = {column: operation("multiplier", multiply_latency, [division, current[(pivot, column)]])
                  for column in remaining}
        updated = {}
        for column in remaining:
            for row in remaining:
                updated[(row, column)] = operation("multiplier", multiply_latency + 1,
                                                   [current[(row, pivot)], scaled[column], current[(row, column)]])
        current.update(updated)

    # writes and beats
    final = [current[(row, column)] for column in range(TERMINALS) for row in range(TERMINALS)]
    writes = [operation("coefficient", 1, final[8 * word:8 * word + 8]) for word in range(5)]
    beats = [operation("link", 1, final[4 * beat:4 * beat + 4]) for beat in range(9)]

    # longest remaining path
    priority = [0] * len(operations)
    for index in reversed(range(len(operations))):
        unit, latency, depends = operations[index]
        priority[index] += latency
        for depend in depends:
            priority[depend] = max(priority[depend], priority[index])

    # list scheduling, one cycle at a time
    capacity = {"coefficient": 1, "table": 1, "adder": LIMBS, "divider": 1,
                "multiplier": multipliers, "link": 1}
    issue = [None] * len(operations)
    divider_free = 0
    waiting = sorted(range(len(operations)), key=lambda index: (-priority[index], index))
    cycle = 0
    while waiting:
        used = collections.Counter()
        left = []
        for index in waiting:
            unit, latency, depends = operations[index]
            ready = all(issue[depend] is not None and issue[depend] + operations[depend][1] <= cycle
                        for depend in depends)
            free = used[unit] < capacity[unit] and (unit != "divider" or divider_free <= cycle)
            if ready and free:
                issue[index] = cycle
                used[unit] += 1
                if unit == "divider":
                    divider_free = cycle + latency
            else:
                left.append(index)
        waiting = left
        cycle += 1

    last_beat = max(issue[beat] for beat in beats) + 1
    return {
        "reads": (0, max(issue[read] for read in list(leakage_read.values()) + table_read)),
        "divisions": [(issue[division], issue[division] + divide_latency) for division in divisions],
        "products": sum(1 for unit, _, _ in operations if unit == "multiplier"),
        "multiplier cycles": max(issue[index] for index, op in enumerate(operations) if op[0] == "multiplier"),
        "writes": (min(issue[write] for write in writes), max(issue[write] for write in writes)),
        "beats": (min(issue[beat] for beat in beats) + 1, last_beat),
        "start allowance": start_allowance,
        "rebuild cycles": start_allowance + last_beat + 1,
    }


def print_rebuild_schedule():
    schedule = rebuild_schedule()
    print("rebuild schedule, cycle 0 issues the first read")
    print("  %-22s %3d .. %d" % ("reads issued", *schedule["reads"]))
    for pivot, (start, end) in zip((6, 7, 8), schedule["divisions"]):
        print("  %-22s %3d .. %d" % ("pivot %d division" % pivot, start, end))
    print("  %-22s %3d in %d cycles" % ("products", schedule["products"], schedule["multiplier cycles"] + 1))
    print("  %-22s %3d .. %d" % ("word writes", *schedule["writes"]))
    print("  %-22s %3d .. %d" % ("matrix beats sent", *schedule["beats"]))
    print("  %-22s %3d" % ("start allowance", schedule["start allowance"]))
    verdict = "within" if schedule["rebuild cycles"] <= REBUILD_LIMIT else "OVER"
    print("  %-22s %3d (%s the limit of %d)" % ("rebuild_cycles", schedule["rebuild cycles"], verdict, REBUILD_LIMIT))
    return schedule["rebuild cycles"] <= REBUILD_LIMIT


def main():
    parser = argparse.ArgumentParser(description="xfmr_engine reference model")
    parser.add_argument("--rebuild-cycles", action="store_true", help="print the rebuild cycle estimate")
    arguments = parser.parse_args()
    if arguments.rebuild_cycles:
        return 0 if print_rebuild_schedule() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
