#!/usr/bin/env python3
# ============================================================================
# virus.py : power-virus payload for the parity trees
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY / "model"))
sys.path.insert(0, str(REPOSITORY / "checks"))

import activity  # noqa: E402
import hase_model as model  # noqa: E402

PAYLOAD = "tests/cases/virus_payload.hex"
NETLIST = "build/hase_lane/results/10_final.v"
COMMAND = "model/virus.py --netlist %s --out %s"

GROUP_WORDS = 5
GROUP_PAIRS = 4
PERIOD = 2 * GROUP_WORDS
ALL_PARITY = 0xFF
STAGES = 6
CODEWORDS = 2
SEED = 0x48530001D1CE0005


# ----------------------------------------------------------------------------
# Host stream
# ----------------------------------------------------------------------------

def host_word(pattern, index):
    return pattern if index % 2 == 0 else pattern ^ model.WORD_MASK


def host_stream(pattern, count, lane=0):
    # Words counted from release, so word 0 carries the lane's marker.
    words = [host_word(pattern, index) for index in range(count)]
    for index in range(0, count, model.MARKER_PERIOD):
        words[index] = (words[index] & ~model.SLOT_MASK) | model.MARKERS[lane]
    return words


def group_pairs(words):
    """The four info pairs of five interleaved words."""
    stream = model.words_to_stream(words, model.WORD_BITS)
    return [(stream >> (model.PAIR_INFO_BITS * pair)) & ((1 << model.PAIR_INFO_BITS) - 1)
            for pair in range(GROUP_PAIRS)]


def period_pairs(pattern):
    """Pair register contents over two groups, the zero pair of the phase-0
    word included."""
    pairs = group_pairs([host_word(pattern, index) for index in range(GROUP_WORDS)])
    complement = (1 << model.PAIR_INFO_BITS) - 1
    return pairs + [0] + [pair ^ complement for pair in pairs] + [0]


def repacked_pairs(interleaved):
    """Pair register contents for whole frames of interleaved words."""
    pairs = []
    for frame in range(len(interleaved) // model.FRAME_WORDS):
        start = frame * model.FRAME_WORDS
        for group in range(model.FRAME_WORDS // GROUP_WORDS):
            first = start + GROUP_WORDS * group
            pairs.append(0)
            pairs.extend(group_pairs(interleaved[first:first + GROUP_WORDS]))
    return pairs


# ----------------------------------------------------------------------------
# Parity outputs
# ----------------------------------------------------------------------------

def parity_bits(pair, codeword):
    return model.check_byte((pair >> (model.INFO_BITS * codeword)) & model.INFO_MASK)


def parity_steps(pattern):
    """Parity change from each pair of a group to the next, per codeword.
    The virus needs every one of them to be all ones."""
    pairs = period_pairs(pattern)[:GROUP_PAIRS]
    return [parity_bits(pairs[step], codeword) ^ parity_bits(pairs[step + 1], codeword)
            for step in range(GROUP_PAIRS - 1) for codeword in range(CODEWORDS)]


def parity_toggles(pattern):
    """Toggles of each of the 16 parity outputs over one period."""
    values = [[parity_bits(pair, codeword) for codeword in range(CODEWORDS)] for pair in period_pairs(pattern)]
    counts = []
    for codeword in range(CODEWORDS):
        for bit in range(8):
            sequence = [(row[codeword] >> bit) & 1 for row in values]
            counts.append(sum(sequence[cycle] != sequence[cycle - 1] for cycle in range(PERIOD)))
    return counts


def check_pattern(pattern):
    """Faults of a payload, none for a good one."""
    faults = []
    for step, value in enumerate(parity_steps(pattern)):
        if value != ALL_PARITY:
            faults.append("pairs %d to %d, codeword %d: parity changes by %02X, not FF"
                          % (step // CODEWORDS + 1, step // CODEWORDS + 2, step % CODEWORDS, value))
    return faults


# ----------------------------------------------------------------------------
# Affine subspace of good payloads
# ----------------------------------------------------------------------------

def step_vector(pattern):
    value = 0
    for index, step in enumerate(parity_steps(pattern)):
        value |= step << (8 * index)
    return value


def solve_constraints():
    """A payload meeting every parity step, and a basis of the patterns
    that can be added to it."""
    offset = step_vector(0)
    target = 0
    for index in range(3 * CODEWORDS):
        target |= ALL_PARITY << (8 * index)
    columns = [step_vector(1 << bit) ^ offset for bit in range(model.WORD_BITS)]

    # rows: equation bit -> (mask over payload bits, right-hand side)
    rows = []
    for equation in range(8 * 3 * CODEWORDS):
        mask = 0
        for bit, column in enumerate(columns):
            mask |= ((column >> equation) & 1) << bit
        rows.append([mask, ((target ^ offset) >> equation) & 1])

    pivots = []
    rank = 0
    for bit in range(model.WORD_BITS):
        found = next((index for index in range(rank, len(rows)) if (rows[index][0] >> bit) & 1), None)
        if found is None:
            continue
        rows[rank], rows[found] = rows[found], rows[rank]
        for index in range(len(rows)):
            if index != rank and (rows[index][0] >> bit) & 1:
                rows[index][0] ^= rows[rank][0]
                rows[index][1] ^= rows[rank][1]
        pivots.append(bit)
        rank += 1
    if any(mask == 0 and value for mask, value in rows[rank:]):
        raise ValueError("the parity steps cannot all be met")

    particular = 0
    for index, bit in enumerate(pivots):
        particular |= rows[index][1] << bit
    basis = []
    for free in sorted(set(range(model.WORD_BITS)) - set(pivots)):
        vector = 1 << free
        for index, bit in enumerate(pivots):
            if (rows[index][0] >> free) & 1:
                vector |= 1 << bit
        basis.append(vector)
    return particular, basis, rank


# ----------------------------------------------------------------------------
# Cell functions from the kit's Liberty
# ----------------------------------------------------------------------------

def typical_libraries(directory):
    return sorted(Path(directory).glob("asap7sc7p5t_*_RVT_TT_*.lib*"))


def liberty_functions(paths, masters):
    """Output functions of the wanted cells, read from the RVT views. The
    cells of the other thresholds have the same functions."""
    wanted = {re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", master) for master in masters}
    functions = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("cell ("):
                    cell = text[6:text.index(")")].strip('" ')
                    cell = cell if cell in wanted else None
                elif cell and text.startswith("pin ("):
                    pin = text[5:text.index(")")].strip('" ')
                elif cell and pin and text.startswith("function :"):
                    functions.setdefault(cell, {})[pin] = text.split('"')[1]
    missing = wanted - set(functions)
    if missing:
        raise ValueError("no Liberty function for %s" % ", ".join(sorted(missing)))
    return {master: functions[re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", master)] for master in masters}


def compile_function(text):
    # Liberty's sums of products, in NumPy's logical operators
    if not re.fullmatch(r"[A-Za-z0-9_ ()!*+]+", text):
        raise ValueError("cell function %r is not a sum of products" % text)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    body = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return names, eval("lambda %s: %s" % (", ".join(names), body))


# ----------------------------------------------------------------------------
# Cones of the partition netlist
# ----------------------------------------------------------------------------

REGISTER = re.compile(r"^(?P<name>[\w.]+?)(\[(?P<bit>\d+)\])?\$")


class Cones:
    """The combinational cells that feed the staging and encoder registers,
    evaluated for given pair register contents."""

    def __init__(self, netlist, lefs, libraries, stages=STAGES):
        self.stages = stages
        module = activity.read_netlists([netlist])["hase_lane"]
        directions = activity.read_directions(lefs)
        cells, cones = activity.cone_cells(module, directions, activity.PARTITION_UNITS)
        self.units = {}
        for unit, cone in cones.items():
            self.units[unit] = {
                "cells": cone["cells"],
                "xors": [(name, activity.xor_output(cells[name][0])) for name in cone["cells"]
                         if activity.xor_output(cells[name][0])],
            }
        members = sorted({name for unit in self.units.values() for name in unit["cells"]})
        functions = liberty_functions(libraries, {cells[name][0] for name in members})

        # evaluation order
        self.drivers = {}
        for name in members:
            master, pins = cells[name]
            for pin, bits in pins.items():
                if directions[master].get(pin) == "output" and len(bits) == 1:
                    self.drivers[bits[0]] = name
        inputs = {}
        for name in members:
            master, pins = cells[name]
            inputs[name] = {self.drivers[bit] for pin, bits in pins.items()
                            if directions[master].get(pin) == "input" for bit in bits if bit in self.drivers}
        users = {name: [] for name in members}
        for name, sources in inputs.items():
            for source in sources:
                users[source].append(name)
        waiting = {name: len(sources) for name, sources in inputs.items()}
        ready = sorted(name for name, count in waiting.items() if count == 0)
        self.steps = []
        while ready:
            name = ready.pop()
            self.steps.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(self.steps) != len(members):
            raise ValueError("combinational loop in the cones")

        self.cells = cells
        for cone in self.units.values():
            cone["xor_nets"] = [cells[name][1][pin][0] for name, pin in cone["xors"]]
            cone["nets"] = [bits[0] for name in cone["cells"] for pin, bits in cells[name][1].items()
                            if directions[cells[name][0]].get(pin) == "output" and len(bits) == 1]
        self.evaluators = {}
        for name in members:
            master, pins = cells[name]
            outputs = []
            for pin, bits in pins.items():
                if directions[master].get(pin) == "output" and len(bits) == 1:
                    if pin not in functions[master]:
                        raise ValueError("no function for %s of %s" % (pin, master))
                    names, function = compile_function(functions[master][pin])
                    outputs.append((bits[0], [pins[input_pin][0] for input_pin in names], function))
            self.evaluators[name] = outputs

        # registers at the cones' inputs and outputs
        self.registers = {}
        for name, (master, pins) in cells.items():
            if not activity.SEQUENTIAL.match(master):
                continue
            match = REGISTER.match(name)
            if not match:
                continue
            outputs = [(pin, bits[0]) for pin, bits in pins.items()
                       if directions[master].get(pin) == "output" and len(bits) == 1]
            self.registers[name] = (match.group("name"), int(match.group("bit") or 0), outputs, pins)
        self.leaves = set()
        for name in members:
            master, pins = cells[name]
            for pin, bits in pins.items():
                if directions[master].get(pin) == "input":
                    self.leaves.update(bit for bit in bits if bit not in self.drivers)
        self.register_outputs = {}
        for name, (register, bit, outputs, _) in self.registers.items():
            for pin, net in outputs:
                self.register_outputs[net] = (name, pin)
        unknown = sorted(net for net in self.leaves if net not in self.register_outputs)
        if unknown:
            raise ValueError("cone inputs that are not registers: %s" % ", ".join(unknown[:5]))

        # staging depth of the netlist
        depth = 1 + max((bit for register, bit, _, _ in self.registers.values()
                         if register == "u_staging.valid_q"), default=-1)
        if depth != stages:
            raise ValueError("the netlist's staging has %d entries, not %d, so --stages must be %d"
                             % (depth, stages, depth))

    @staticmethod
    def stage_entries(pairs, stages=STAGES):
        """Staging entry contents of each stage for each pair, as
        arrays of (candidates, cycles, 256) bits."""
        entries = []
        columns = np.array([[(model.CHECK_MATRIX[bit] >> row) & 1 for row in range(8)]
                            for bit in range(model.INFO_BITS)], dtype=np.int64)
        for stage in range(stages):
            # same bound as the RTL, also where the depth does not divide 120
            high = model.INFO_BITS * (stage + 1) // stages
            entry = np.zeros(pairs.shape[:2] + (CODEWORDS * model.CODE_BITS,), dtype=bool)
            for codeword in range(CODEWORDS):
                info = pairs[:, :, model.INFO_BITS * codeword:model.INFO_BITS * (codeword + 1)]
                base = model.CODE_BITS * codeword
                entry[:, :, base:base + model.INFO_BITS] = info
                partial = (info[:, :, :high].astype(np.int64) @ columns[:high]) & 1
                entry[:, :, base + model.INFO_BITS:base + model.CODE_BITS] = partial.astype(bool)
            entries.append(entry)
        return entries

    @staticmethod
    def codewords(entry):
        code = entry.copy()
        for codeword in range(CODEWORDS):
            base = model.CODE_BITS * codeword
            code[:, :, base + model.CODE_BITS - 1] = \
                np.logical_xor.reduce(entry[:, :, base + model.INFO_BITS:base + model.CODE_BITS], axis=2)
        return code

    def register_states(self, pairs, valid):
        """State of every register feeding or fed by the cones, by name,
        as (candidates, cycles) arrays. The run is taken as periodic."""
        entries = self.stage_entries(pairs, self.stages)
        code = self.codewords(entries[-1])
        shape = pairs.shape[:2]
        valid = np.broadcast_to(valid, shape)
        zero = np.zeros(shape, dtype=bool)

        def later(array, cycles):
            return np.roll(array, cycles, axis=1)

        states = {}
        for name, (register, bit, _, _) in self.registers.items():
            if register == "u_repacker.pair_q":
                states[name] = pairs[:, :, bit]
            elif register == "u_repacker.pair_valid_q":
                states[name] = valid
            elif register in ("u_repacker.pair_first_q", "u_staging.first_q", "u_encoder.code_first_q"):
                states[name] = zero
            elif register == "u_staging.entry_q":
                stage, position = divmod(bit, CODEWORDS * model.CODE_BITS)
                states[name] = later(entries[stage][:, :, position], stage + 1)
            elif register == "u_staging.valid_q":
                states[name] = later(valid, bit + 1)
            elif register == "u_encoder.code_q":
                states[name] = later(code[:, :, bit], self.stages + 1)
            elif register == "u_encoder.code_valid_q":
                states[name] = later(valid, self.stages + 1)
            elif register == "host_rst_n":
                states[name] = ~zero
            elif register == "host_flush_q":
                states[name] = zero
        return states

    def evaluate(self, pairs, valid):
        """Net values of the cones, each a (candidates, cycles) array, and
        the register states."""
        states = self.register_states(pairs, valid)
        values = {}
        for net in self.leaves:
            name, pin = self.register_outputs[net]
            if name not in states:
                raise ValueError("no state of register %s, which feeds the cones" % name)
            values[net] = ~states[name] if pin.startswith("QN") else states[name]
        for name in self.steps:
            for net, inputs, function in self.evaluators[name]:
                values[net] = function(*[values[bit] for bit in inputs])
        return values, states

    def check_next_states(self, values, states):
        """Each register's D input against its state one cycle later."""
        faults = 0
        checked = 0
        for name, (register, bit, _, pins) in self.registers.items():
            if not (register.startswith("u_staging.") or register.startswith("u_encoder.")):
                continue
            if name not in states or "D" not in pins:
                continue
            data = pins["D"][0]
            if data not in values:
                continue
            checked += 1
            if not np.array_equal(values[data], np.roll(states[name], -1, axis=1)):
                faults += 1
        return checked, faults

    def toggle_rates(self, values):
        """Mean toggles per host cycle of each unit's XOR cells and of all
        its cells, for each candidate."""
        rates = {}
        for unit, cone in self.units.items():
            for kind, nets in (("xor", cone["xor_nets"]), ("all", cone["nets"])):
                total = 0
                for net in nets:
                    array = values[net]
                    total = total + np.count_nonzero(array != np.roll(array, 1, axis=1), axis=1)
                rates[(unit, kind)] = total / (len(nets) * array.shape[1])
        return rates


# ----------------------------------------------------------------------------
# Runs for the cones
# ----------------------------------------------------------------------------

def bits_of(values, width):
    return np.array([[(value >> bit) & 1 for bit in range(width)] for value in values], dtype=bool)


def virus_run(patterns):
    pairs = np.stack([bits_of(period_pairs(pattern), model.PAIR_INFO_BITS) for pattern in patterns])
    valid = np.array([True] * GROUP_PAIRS + [False] + [True] * GROUP_PAIRS + [False])
    return pairs, valid


def random_run(groups, seed):
    generator = model.Xorshift64(seed)
    pairs = []
    for _ in range(groups):
        pairs.extend(group_pairs(model.random_words(generator, GROUP_WORDS)))
        pairs.append(0)
    valid = np.array(([True] * GROUP_PAIRS + [False]) * groups)
    return bits_of(pairs, model.PAIR_INFO_BITS)[np.newaxis], valid


# ----------------------------------------------------------------------------
# Search
# ----------------------------------------------------------------------------

def toggle_forms(cones, particular, basis):
    """Every XOR cell's toggle in every cycle of the period, as an affine
    function of the coefficients of the basis: a matrix, its offsets and
    the weights that give each unit's mean the same say."""
    values, _ = cones.evaluate(*virus_run([particular] + [particular ^ vector for vector in basis]))
    counts = {unit: len(cone["xor_nets"]) for unit, cone in cones.units.items()}
    total = np.prod(list(counts.values()))
    forms, offsets, weights = [], [], []
    for unit, cone in cones.units.items():
        for net in cone["xor_nets"]:
            toggles = values[net] != np.roll(values[net], 1, axis=1)
            forms.append((toggles[1:] != toggles[0]).T)
            offsets.append(toggles[0])
            weights.append(np.full(PERIOD, total // counts[unit]))
    return np.concatenate(forms).astype(np.int64), np.concatenate(offsets).astype(np.int64), \
        np.concatenate(weights).astype(np.int64)


def check_forms(cones, particular, basis, forms, offsets, generator, samples=16):
    # XOR cells are affine in the payload, which the search relies on
    choices = np.array([[generator.next() & 1 for _ in basis] for _ in range(samples)], dtype=np.int64)
    patterns = [combine(particular, basis, choice) for choice in choices]
    values, _ = cones.evaluate(*virus_run(patterns))
    nets = [net for cone in cones.units.values() for net in cone["xor_nets"]]
    measured = np.concatenate([(values[net] != np.roll(values[net], 1, axis=1)).T for net in nets])
    predicted = offsets[:, np.newaxis] ^ ((forms @ choices.T) & 1)
    if not np.array_equal(measured, predicted.astype(bool)):
        raise ValueError("the XOR cells are not affine in the payload, so the search does not apply")


def combine(particular, basis, choice):
    pattern = particular
    for vector, chosen in zip(basis, choice):
        if chosen:
            pattern ^= vector
    return pattern


def tabu_search(forms, offsets, weights, start, steps, tenure):
    """Flip the coefficient with the best gain that is not tabu, or any
    coefficient that beats the best score so far."""
    choice = start.copy()
    state = offsets ^ ((forms @ choice) & 1)
    score = int(weights @ state)
    best, best_score = choice.copy(), score
    tabu_until = np.zeros(len(choice), dtype=np.int64)
    for step in range(steps):
        gains = (weights * (1 - 2 * state)) @ forms
        allowed = (tabu_until <= step) | (score + gains > best_score)
        flip = int(np.argmax(np.where(allowed, gains, np.iinfo(np.int64).min)))
        choice[flip] ^= 1
        state ^= forms[:, flip]
        score += int(gains[flip])
        tabu_until[flip] = step + tenure
        if score > best_score:
            best, best_score = choice.copy(), score
    return best, best_score


def search(cones, particular, basis, restarts, steps, seed, log):
    generator = model.Xorshift64(seed)
    forms, offsets, weights = toggle_forms(cones, particular, basis)
    check_forms(cones, particular, basis, forms, offsets, generator)
    scale = float(weights.sum())
    results = []
    for restart in range(restarts):
        start = np.array([generator.next() & 1 for _ in basis], dtype=np.int64)
        choice, score = tabu_search(forms, offsets, weights, start, steps, len(basis) // 16)
        log("restart %d: mean of the units' XOR means %.4f" % (restart, score / scale))
        results.append((score, combine(particular, basis, choice)))

    # among equal scores, the most switching of all cells in the cones
    top = max(score for score, _ in results)
    finalists = sorted({pattern for score, pattern in results if score == top})
    values, _ = cones.evaluate(*virus_run(finalists))
    rates = cones.toggle_rates(values)
    cells = rates[("staging", "all")] + rates[("encoder", "all")]
    return finalists[int(np.argmax(cells))]


# ----------------------------------------------------------------------------
# Reference payloads
# ----------------------------------------------------------------------------

def mix64(value):
    mask = (1 << 64) - 1
    value = (value + 0x9E3779B97F4A7C15) & mask
    value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & mask
    value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & mask
    return value ^ (value >> 31)


def previous_patterns():
    """The random patterns that the workload test inverted every word
    before this payload, one a lane, from its seed for the workload."""
    seed = 0x48530001
    for character in "workload":
        seed = mix64(seed ^ ord(character))
    patterns = []
    for lane in range(4):
        lane_seed = mix64(seed ^ (lane << 56))
        patterns.append((mix64(lane_seed ^ 1) << 128) | (mix64(lane_seed ^ 2) << 64) | mix64(lane_seed ^ 3))
    return patterns


# ----------------------------------------------------------------------------
# Payload file
# ----------------------------------------------------------------------------

def format_payload(pattern, netlist, path, stages=STAGES):
    command = COMMAND % (netlist, path)
    if stages != STAGES:
        command += " --stages %d" % stages
    return ("// generated by " + command + "\n"
            "// host word n is this pattern for even n and its complement for odd n\n"
            "%0*X\n" % (model.WORD_BITS // 4, pattern))


def read_payload(path=REPOSITORY / PAYLOAD):
    values = model.read_hex(path)
    if len(values) != 1:
        raise ValueError("%s holds %d patterns, not one" % (path, len(values)))
    return values[0]


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def report(cones, name, pattern=None, seed=None):
    if pattern is not None:
        values, states = cones.evaluate(*virus_run([pattern]))
    else:
        values, states = cones.evaluate(*random_run(400, seed))
    checked, faults = cones.check_next_states(values, states)
    if faults:
        raise ValueError("%s: %d of %d register inputs disagree with the model" % (name, faults, checked))
    rates = cones.toggle_rates(values)
    print("%-18s staging XOR %.4f  encoder XOR %.4f  staging cells %.4f  encoder cells %.4f"
          % (name, rates[("staging", "xor")][0], rates[("encoder", "xor")][0],
             rates[("staging", "all")][0], rates[("encoder", "all")][0]))
    return checked


def main(arguments):
    parser = argparse.ArgumentParser(prog="virus.py", description="derive the power-virus payload")
    parser.add_argument("--netlist", default=NETLIST, help="partition netlist (%(default)s)")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--out", default=PAYLOAD, help="payload file (%(default)s)")
    parser.add_argument("--restarts", type=int, default=6)
    parser.add_argument("--steps", type=int, default=20000)
    parser.add_argument("--stages", type=int, default=STAGES, help="staging entries of the netlist (%(default)s)")
    parser.add_argument("--check", action="store_true", help="figures of the payload file alone")
    options = parser.parse_args(arguments)
    if not 2 <= options.stages <= model.INFO_BITS:
        parser.error("--stages must be between 2 and %d" % model.INFO_BITS)

    platform = Path(options.platform)
    lefs = [platform / "lef" / ("asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in ("R", "L", "SL")]
    lefs += [platform / "lef" / ("fakeregfile_%s.lef" % size) for size in ("64x64", "128x64")]
    libraries = typical_libraries(platform / "lib" / "NLDM")

    particular, basis, rank = solve_constraints()
    print("parity steps: %d independent equations, %d free dimensions" % (rank, len(basis)))
    cones = Cones(options.netlist, lefs, libraries, options.stages)
    for unit, cone in cones.units.items():
        print("%s: %d cells in the fan-in of its registers, %d XOR cells" % (unit, len(cone["cells"]), len(cone["xors"])))

    if options.check:
        pattern = read_payload(REPOSITORY / options.out)
    else:
        pattern = search(cones, particular, basis, options.restarts, options.steps, SEED, print)
    faults = check_pattern(pattern)
    if faults:
        for fault in faults:
            print(fault)
        return 1

    print("payload %0*X" % (model.WORD_BITS // 4, pattern))
    toggles = parity_toggles(pattern)
    print("parity outputs: %d to %d toggles in %d host cycles" % (min(toggles), max(toggles), PERIOD))
    checked = report(cones, "virus", pattern)
    for lane, previous in enumerate(previous_patterns()):
        report(cones, "previous lane %d" % lane, previous)
        toggles = parity_toggles(previous)
        print("%18s parity outputs %d to %d toggles in %d host cycles" % ("", min(toggles), max(toggles), PERIOD))
    report(cones, "random data", seed=SEED)
    print("register inputs agreeing with the model: %d" % checked)

    if not options.check:
        with open(REPOSITORY / options.out, "w", newline="\n") as handle:
            handle.write(format_payload(pattern, options.netlist, options.out, options.stages))
        print("written %s" % options.out)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
