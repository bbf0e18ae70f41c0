#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_model.py  Self-checks of the reference model
# ----------------------------------------------------------------------

import argparse
import collections
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from inkberry_model import (  # noqa: E402
    CAL_COMMIT, CAL_DATA, CAL_INDEX, CAL_SWAP, CTRL, GLOBAL_XOFF, GLOBAL_XON, PORTS, QUEUE_XOFF,
    QUEUE_XON, SEQ_MODULUS, SLOT_INDICES, Arbiter, arrival_word, global_checks)

BANK_INPUTS = 4
LAST_EDGE = 9


class Checker:
    """Shadow queues and per-slot rules, kept apart from the model's own state."""

    def __init__(self, model, label):
        self.model = model
        self.label = label
        self.cells = [collections.deque() for _ in range(PORTS * PORTS)]
        self.xoff = [0] * (PORTS * PORTS)
        self.profile = [0] * (PORTS * PORTS)
        self.next_seq = [0] * (PORTS * PORTS)
        self.mixes = 0
        self.drops = 0
        self.failures = []
        self.results = []
        self.slots = 0
        self.grants = 0
        self.cuts = 0
        self.latest_read = 0

    def fail(self, slot, text):
        if len(self.failures) < 5:
            self.failures.append(f"{self.label} slot {slot}: {text}")

    def arrival(self, input_port, dest, rng):
        queue = input_port * PORTS + dest
        seq = self.next_seq[queue]
        self.next_seq[queue] = (seq + 1) % SEQ_MODULUS
        return arrival_word(dest, rng.randrange(2), rng.randrange(8), seq)

    def step(self, choose):
        model = self.model
        pointers = (list(model.grant_pointer), list(model.accept_pointer))
        result = model.match()
        slot = result.slot
        arrivals = choose(result)
        full = [len(cells) >= 16383 for cells in self.cells]
        model.finish(arrivals)
        self.slots += 1
        self.results.append(result)
        self.cuts += len(result.cuts)

        # at five iterations only a bank unmatched until the last iteration is cut
        if model.iterations == 5:
            for iteration, bank, _, _ in result.cuts:
                earlier = [pair for pair in result.pairs
                           if pair.input // BANK_INPUTS == bank and pair.iteration < 5]
                if iteration != 5 or earlier:
                    self.fail(slot, f"cut in iteration {iteration} of bank {bank} "
                              f"with {len(earlier)} earlier pairs")

        # one-to-one on queues that hold a cell
        inputs = [pair.input for pair in result.pairs]
        outputs = [pair.output for pair in result.pairs]
        if len(set(inputs)) != len(inputs) or len(set(outputs)) != len(outputs):
            self.fail(slot, "matching is not one-to-one")
        moved = pointers != (model.grant_pointer, model.accept_pointer)
        if not model.match_enable and (result.pairs or moved):
            self.fail(slot, "grant or pointer move with match_enable 0")
        for pair in result.pairs:
            queue = pair.input * PORTS + pair.output
            if not self.cells[queue]:
                self.fail(slot, f"grant of empty queue ({pair.input}, {pair.output})")
                continue
            head = self.cells[queue].popleft()
            if pair.seq != head:
                self.fail(slot, f"grant seq {pair.seq} for head {head} on ({pair.input}, {pair.output})")
        self.grants += len(result.pairs)

        # grant reads, one a bank an edge from edge 3
        waiting = collections.defaultdict(list)
        for pair in result.pairs:
            waiting[pair.input // BANK_INPUTS].append(2 if pair.kind else pair.iteration + 1)
        for bank, finals in waiting.items():
            edge = 2
            for final in sorted(finals):
                edge = max(edge + 1, final + 1)
            self.latest_read = max(self.latest_read, edge)
            if edge > LAST_EDGE:
                self.fail(slot, f"bank {bank} reads until edge {edge}")

        for input_port, word in enumerate(arrivals):
            if word is None:
                continue
            queue = input_port * PORTS + (word & 31)
            profile = ((word >> 5) & 1) << 3 | ((word >> 6) & 7)
            if not self.cells[queue]:
                self.profile[queue] = profile
            elif self.profile[queue] != profile:
                self.mixes += 1
            if full[queue]:
                self.drops += 1
            else:
                self.cells[queue].append((word >> 9) & 0x7FFF)

        # occupancy and thresholds against the shadow
        touched = [pair.input * PORTS + pair.output for pair in result.pairs]
        touched += [port * PORTS + (word & 31) for port, word in enumerate(arrivals) if word is not None]
        if self.slots % 64 == 0:
            touched = range(PORTS * PORTS)
        for queue in touched:
            if model.occupancy[queue] != len(self.cells[queue]) or model.occupancy[queue] < 0:
                self.fail(slot, f"occupancy {model.occupancy[queue]} against {len(self.cells[queue])} "
                          f"on queue {queue}")
                break
            if self.cells[queue] and model.profile[queue] != self.profile[queue]:
                self.fail(slot, f"profile {model.profile[queue]} against {self.profile[queue]} on queue {queue}")
                break
        if model.drop_count != self.drops:
            self.fail(slot, f"DROP_COUNT {model.drop_count} against {self.drops} arrivals at a full queue")
        if model.mix_count != self.mixes:
            self.fail(slot, f"MIX_COUNT {model.mix_count} against {self.mixes} mixed arrivals")
        for input_port, output, on in result.messages:
            queue = input_port * PORTS + output
            if on == self.xoff[queue]:
                self.fail(slot, f"repeated XOFF message {on} on ({input_port}, {output})")
            self.xoff[queue] = on
        return result

    def check_global(self, rng):
        """Sample the bit under random update times and latency where it is checked."""
        results = self.results
        model = self.model
        xoff, xon = model.global_xoff_level, model.global_xon_level
        bit_before = 1 if results[0].total_before >= xoff else 0
        checks = global_checks(results, xoff, xon, bit_before)
        for trial in range(3):
            events = []
            for line, result in enumerate(results):
                base = 10 * line
                events += [(base + rng.uniform(4, 13), -1) for _ in range(result.grants)]
                events += [(base + rng.uniform(2, 14), 1) for _ in range(result.arrivals)]
            events.sort()
            latency = rng.uniform(0, 5)
            total = results[0].total_before
            bit = bit_before
            index = 0
            for line, (check, value) in enumerate(checks):
                sample = 10 * (line + 2) - latency
                while index < len(events) and events[index][0] <= sample:
                    total += events[index][1]
                    if total >= xoff:
                        bit = 1
                    elif total <= xon:
                        bit = 0
                    index += 1
                if check and bit != value:
                    self.fail(results[line].slot, f"global bit {bit} where {value} is checked")
                    return


# ----------------------------------------------------------------------
# Random traffic with calendar, thresholds and match_enable
# ----------------------------------------------------------------------

def traffic_run(iterations, budget, seed, slots=800):
    rng = random.Random(seed)
    model = Arbiter(iterations, budget)
    checker = Checker(model, f"traffic it={iterations} seed={seed}")

    for profile in range(16):
        xoff = rng.randrange(1, 12)
        model.write(QUEUE_XOFF + profile, xoff)
        model.write(QUEUE_XON + profile, rng.randrange(0, xoff))
    level = rng.randrange(40, 200)
    model.write(GLOBAL_XOFF, level)
    model.write(GLOBAL_XON, level - rng.randrange(1, 40))

    # random calendar with conflicts, swapped in at the first wrap
    for index in rng.sample(range(SLOT_INDICES), 40):
        bits = 0
        for output in rng.sample(range(PORTS), rng.randrange(1, 12)):
            bits |= (32 | rng.randrange(PORTS)) << (6 * output)
        model.write(CAL_INDEX, index)
        for word in rng.sample(range(6), 6):
            model.write(CAL_DATA + word, (bits >> (32 * word)) & 0xFFFFFFFF)
        model.write(CAL_COMMIT, 0)
    model.write(CAL_SWAP, 3)

    load = rng.uniform(0.6, 1.0)
    hot = rng.sample(range(PORTS), 4)
    weights = [3.0 if output in hot else 1.0 for output in range(PORTS)]
    pauses = {rng.randrange(50, slots - 50) for _ in range(3)}

    def choose(result):
        arrivals = []
        for input_port in range(PORTS):
            if rng.random() < load:
                dest = rng.choices(range(PORTS), weights)[0]
                arrivals.append(checker.arrival(input_port, dest, rng))
            else:
                arrivals.append(None)
        return arrivals

    for line in range(slots):
        if line in pauses:
            model.write(CTRL, 0)
        if line - 5 in pauses:
            model.write(CTRL, 1)
        checker.step(choose)
    checker.check_global(rng)
    return checker


# ----------------------------------------------------------------------
# Blocker chains that keep a bank unmatched until the late iterations
# ----------------------------------------------------------------------

def chain_run(iterations, budget, seed, instances=60):
    """Random chains of depth up to ITERATIONS - 1 built while matching is off.

    Each instance picks a target bank, blockers below it and outputs in
    the order that makes blocker m match in iteration m, adds random
    cells on the other inputs, and lets the model run until it drains.
    """
    rng = random.Random(seed)
    checker = Checker(None, f"chains it={iterations} seed={seed}")
    for instance in range(instances):
        model = Arbiter(iterations, budget)
        checker.model = model
        checker.label = f"chain {instance} it={iterations} seed={seed}"
        checker.cells = [collections.deque() for _ in range(PORTS * PORTS)]
        checker.xoff = [0] * (PORTS * PORTS)
        checker.profile = [0] * (PORTS * PORTS)
        checker.mixes = 0
        checker.drops = 0

        depth = rng.randrange(max(1, iterations - 3), iterations)
        bank = rng.randrange((depth + 3) // 4, 8)
        blockers = sorted(rng.sample(range(4 * bank), depth))
        targets = list(range(4 * bank, 4 * bank + 4))[:rng.randrange(2, 5)]
        chosen = sorted(rng.sample(range(PORTS), depth + len(targets)))
        private, target_outputs = chosen[:depth], chosen[depth:]
        rng.shuffle(target_outputs)
        wanted = collections.defaultdict(list)
        for m, blocker in enumerate(blockers):
            wanted[blocker] += private[m:] + target_outputs
        for target, output in zip(targets, target_outputs):
            wanted[target].append(output)
        others = [port for port in range(PORTS) if port not in wanted]
        for _ in range(rng.randrange(0, 6)):
            wanted[rng.choice(others)].append(rng.randrange(PORTS))

        model.write(CTRL, 0)
        build = max(len(dests) for dests in wanted.values())
        for slot in range(build + 8):
            if slot == build:
                model.write(CTRL, 1)

            def choose(result, slot=slot):
                arrivals = [None] * PORTS
                for input_port, dests in wanted.items():
                    if slot < len(dests):
                        arrivals[input_port] = checker.arrival(input_port, dests[slot], rng)
                return arrivals

            checker.step(choose)
    return checker


# ----------------------------------------------------------------------
# Arrival and grant at a full queue
# ----------------------------------------------------------------------

def full_run(iterations, budget):
    """Queues of 16383 cells meet an arrival with and without their grant.

    The queues are loaded directly, with matching off. Inputs 0 to 3 (one
    bank) and 20 and 23 hold full queues to outputs 0 to 3, 20 and 23. In
    the first slot with matching on, every full queue is granted, and
    inputs 1, 2 and 20 also send an arrival to their full queue, so each
    arrival meets the grant and is dropped. In a slot with matching off,
    input 3's arrival meets no grant and is dropped too.
    """
    model = Arbiter(iterations, budget)
    checker = Checker(model, f"full queue it={iterations}")
    model.write(CTRL, 0)
    full_inputs = (0, 1, 2, 3, 20, 23)
    for input_port in full_inputs:
        queue = input_port * PORTS + input_port % PORTS
        cells = [(seq % SEQ_MODULUS) for seq in range(16383)]
        checker.cells[queue].extend(cells)
        checker.next_seq[queue] = 16383 % SEQ_MODULUS
        model._store(queue, (16383, 0, 16382, 0, 0))
    rng = random.Random(5)

    def arrivals_for(ports):
        arrivals = [None] * PORTS
        for input_port in ports:
            queue = input_port * PORTS + input_port
            seq = checker.next_seq[queue]
            checker.next_seq[queue] = (seq + 1) % SEQ_MODULUS
            arrivals[input_port] = arrival_word(input_port, 0, 0, seq)
        return arrivals

    checker.step(lambda result: arrivals_for((3,)))
    if model.drop_count != 1:
        checker.fail(0, f"DROP_COUNT {model.drop_count} after an arrival at a full queue with no grant")
    model.write(CTRL, 1)
    result = checker.step(lambda result: arrivals_for((1, 2, 20)))
    granted = {pair.input for pair in result.pairs}
    if granted != set(full_inputs):
        checker.fail(result.slot, f"full queues of inputs {sorted(granted)} granted, all six expected")
    for input_port in full_inputs:
        if model.occupancy[input_port * PORTS + input_port] != 16382:
            checker.fail(result.slot, f"queue ({input_port}, {input_port}) holds "
                         f"{model.occupancy[input_port * PORTS + input_port]} after its grant")
    if model.drop_count != 4:
        checker.fail(result.slot, f"DROP_COUNT {model.drop_count}, 4 expected after three arrivals met their grant")
    if result.order_dependent:
        checker.fail(result.slot, f"order-dependent outcome on {result.order_dependent}")
    for _ in range(4):
        checker.step(lambda result: arrivals_for(tuple(rng.sample(full_inputs, 3))))
    return checker


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--no-budget", action="store_true",
                        help="run the model without its read budget, which must fail")
    arguments = parser.parse_args()
    budget = not (arguments.no_budget or os.environ.get("INKBERRY_NO_BUDGET") == "1")

    failures = []
    for iterations in (4, 5, 6):
        runs = [traffic_run(iterations, budget, seed) for seed in (11, 12)]
        runs.append(chain_run(iterations, budget, 13))
        runs.append(full_run(iterations, budget))
        slots = sum(run.slots for run in runs)
        grants = sum(run.grants for run in runs)
        cuts = sum(run.cuts for run in runs)
        latest = max(run.latest_read for run in runs)
        failed = [text for run in runs for text in run.failures]
        print(f"ITERATIONS {iterations}  slots {slots:5d}  grants {grants:6d}  cuts {cuts:3d}  "
              f"latest read edge {latest}  {'FAIL' if failed else 'pass'}")
        failures += failed

    if not budget:
        print("read budget disabled")
    for text in failures:
        print("  " + text)
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
