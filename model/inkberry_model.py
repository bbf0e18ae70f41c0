# ----------------------------------------------------------------------
# inkberry_model.py  Slot-level reference model of Inkberry-ARB
# ----------------------------------------------------------------------

PORTS = 32
BANKS = 8
BANK_INPUTS = 4
PROFILES = 16
SLOT_INDICES = 256
MAX_OCCUPANCY = 16383
SEQ_MODULUS = 1 << 15
ALL_PORTS = (1 << PORTS) - 1
FIRST_READ_EDGE = 3
LAST_READ_EDGE = 9
COUNTER_MODULUS = 1 << 32

# Register map
CTRL = 0x000
STATUS = 0x001
GLOBAL_XOFF = 0x002
GLOBAL_XON = 0x003
TOTAL_OCCUPANCY = 0x004
QUEUE_XOFF = 0x010
QUEUE_XON = 0x020
CAL_INDEX = 0x030
CAL_DATA = 0x031
CAL_COMMIT = 0x037
CAL_SWAP = 0x038
CONFLICT_COUNT = 0x040
DROP_COUNT = 0x041
GRANT_COUNT = 0x042
MIX_COUNT = 0x043

READ_ONLY = (STATUS, TOTAL_OCCUPANCY)


def arrival_word(dest, kind, traffic_class, seq):
    return ((seq % SEQ_MODULUS) << 9) | ((traffic_class & 7) << 6) | ((kind & 1) << 5) | (dest & 31)


def decode_arrival(word):
    return word & 31, (word >> 5) & 1, (word >> 6) & 7, (word >> 9) & 0x7FFF


def grant_word(kind, output, seq):
    return (kind << 20) | (output << 15) | seq


def first_at_or_after(mask, pointer):
    rotated = ((mask >> pointer) | (mask << (PORTS - pointer))) & ALL_PORTS
    low = (rotated & -rotated).bit_length() - 1
    return (low + pointer) % PORTS


def pending_reads(final_edges, edge):
    """Pairs final at or before edge whose read was not taken by edge."""
    taken = 0
    for read_edge in range(FIRST_READ_EDGE, edge + 1):
        eligible = sum(1 for final in final_edges if final < read_edge) - taken
        if eligible > 0:
            taken += 1
    waiting = sum(1 for final in final_edges if final <= edge) - taken
    return max(waiting, 0)


def read_schedule(final_edges):
    """Edge of each read, one per edge from edge 3, oldest pair first."""
    edges = []
    edge = FIRST_READ_EDGE
    for final in sorted(final_edges):
        edge = max(edge, final + 1)
        edges.append(edge)
        edge += 1
    return edges


class Pair:
    __slots__ = ("input", "output", "kind", "iteration", "final_edge", "seq", "occupancy")

    def __init__(self, input_port, output, kind, iteration, final_edge):
        self.input = input_port
        self.output = output
        self.kind = kind
        self.iteration = iteration
        self.final_edge = final_edge
        self.seq = 0
        self.occupancy = 0

    def __repr__(self):
        return f"Pair(in={self.input}, out={self.output}, kind={self.kind}, it={self.iteration})"


class SlotResult:
    def __init__(self, slot):
        self.slot = slot
        self.pairs = []
        self.cuts = []
        self.conflicts = 0
        self.messages = []
        self.order_dependent = []
        self.arrivals = 0
        self.grants = 0
        self.total_before = 0

    def grant_lines(self):
        words = [None] * PORTS
        for pair in self.pairs:
            words[pair.input] = grant_word(pair.kind, pair.output, pair.seq)
        return words


class Arbiter:
    def __init__(self, iterations=5, budget=True):
        if not 4 <= iterations <= 6:
            raise ValueError("ITERATIONS must be 4 to 6")
        self.iterations = iterations
        self.budget = budget
        self.slot = 0

        # queue entries, index input * 32 + output
        self.occupancy = [0] * (PORTS * PORTS)
        self.head = [0] * (PORTS * PORTS)
        self.tail = [0] * (PORTS * PORTS)
        self.xoff = [0] * (PORTS * PORTS)
        self.profile = [0] * (PORTS * PORTS)
        self.row = [0] * PORTS
        self.column = [0] * PORTS
        self.total = 0

        # matcher pointers
        self.grant_pointer = [0] * PORTS
        self.accept_pointer = [0] * PORTS

        # registers
        self.match_enable = 1
        self.global_xoff_level = 0x4000
        self.global_xon_level = 0x2000
        self.queue_xoff_level = [0x40] * PROFILES
        self.queue_xon_level = [0x20] * PROFILES
        self.global_bit = 0
        self.conflict_count = 0
        self.drop_count = 0
        self.grant_count = 0
        self.mix_count = 0

        # calendar, entries as 32 reserved inputs with -1 for none
        self.calendar = [[[-1] * PORTS for _ in range(SLOT_INDICES)] for _ in range(2)]
        self.active_copy = 0
        self.swap_pending = 0
        self.cal_index = 0
        self.cal_data = [0] * 6

        self._result = None

    # ------------------------------------------------------------------
    # Register ring
    # ------------------------------------------------------------------

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CTRL:
            self.match_enable = data & 1
        elif address == GLOBAL_XOFF:
            self.global_xoff_level = data & 0xFFFFFF
        elif address == GLOBAL_XON:
            self.global_xon_level = data & 0xFFFFFF
        elif QUEUE_XOFF <= address < QUEUE_XOFF + PROFILES:
            self.queue_xoff_level[address - QUEUE_XOFF] = data & 0x3FFF
        elif QUEUE_XON <= address < QUEUE_XON + PROFILES:
            self.queue_xon_level[address - QUEUE_XON] = data & 0x3FFF
        elif address == CAL_INDEX:
            self.cal_index = data & 0xFF
        elif CAL_DATA <= address < CAL_DATA + 6:
            self.cal_data[address - CAL_DATA] = data
        elif address == CAL_COMMIT:
            self.calendar[1 - self.active_copy][self.cal_index] = self.staged_entry()
        elif address == CAL_SWAP:
            # [1] names the copy to make active; a request for the active
            # copy, or for the one already pending, changes nothing
            if data & 1 and (data >> 1 & 1) != self.active_copy:
                self.swap_pending = 1
        elif address == CONFLICT_COUNT:
            self.conflict_count = 0
        elif address == DROP_COUNT:
            self.drop_count = 0
        elif address == GRANT_COUNT:
            self.grant_count = 0
        elif address == MIX_COUNT:
            self.mix_count = 0
        elif address in READ_ONLY:
            raise ValueError(f"write to read-only register {address:#05x}")
        else:
            raise ValueError(f"write to unmapped address {address:#05x}")

    def staged_entry(self):
        bits = 0
        for word in range(6):
            bits |= self.cal_data[word] << (32 * word)
        entry = []
        for output in range(PORTS):
            field = (bits >> (6 * output)) & 0x3F
            entry.append(field & 31 if field & 32 else -1)
        return entry

    def read(self, address):
        if address == CTRL:
            return self.match_enable
        if address == STATUS:
            return (1 | self.swap_pending << 1 | self.active_copy << 2 | self.global_bit << 3
                    | (self.slot % SLOT_INDICES) << 8)
        if address == GLOBAL_XOFF:
            return self.global_xoff_level
        if address == GLOBAL_XON:
            return self.global_xon_level
        if address == TOTAL_OCCUPANCY:
            return self.total
        if QUEUE_XOFF <= address < QUEUE_XOFF + PROFILES:
            return self.queue_xoff_level[address - QUEUE_XOFF]
        if QUEUE_XON <= address < QUEUE_XON + PROFILES:
            return self.queue_xon_level[address - QUEUE_XON]
        if address == CAL_INDEX:
            return self.cal_index
        if CAL_DATA <= address < CAL_DATA + 6:
            return self.cal_data[address - CAL_DATA]
        if address == CAL_SWAP:
            return self.swap_pending | self.active_copy << 1
        if address == CAL_COMMIT:
            return 0
        if address == CONFLICT_COUNT:
            return self.conflict_count
        if address == DROP_COUNT:
            return self.drop_count
        if address == GRANT_COUNT:
            return self.grant_count
        if address == MIX_COUNT:
            return self.mix_count
        raise ValueError(f"read of unmapped address {address:#05x}")

    # ------------------------------------------------------------------
    # Matching from the snapshot
    # ------------------------------------------------------------------

    def match(self):
        """Calendar and iSLIP for the current slot, before its arrivals."""
        if self._result is not None:
            raise RuntimeError("match called twice for one slot")
        result = SlotResult(self.slot)
        self._result = result
        result.total_before = self.total

        index = self.slot % SLOT_INDICES
        if index == 0 and self.swap_pending:
            self.active_copy ^= 1
            self.swap_pending = 0

        # calendar resolution
        entry = self.calendar[self.active_copy][index]
        held_inputs = 0
        reserved_outputs = 0
        standing = []
        for output in range(PORTS):
            input_port = entry[output]
            if input_port < 0:
                continue
            if held_inputs >> input_port & 1:
                result.conflicts += 1
                continue
            held_inputs |= 1 << input_port
            reserved_outputs |= 1 << output
            standing.append((input_port, output))
        self.conflict_count = (self.conflict_count + result.conflicts) % COUNTER_MODULUS

        if not self.match_enable:
            return result

        bank_finals = [[] for _ in range(BANKS)]
        for input_port, output in standing:
            if self.row[input_port] >> output & 1:
                result.pairs.append(Pair(input_port, output, 1, 0, 2))
                bank_finals[input_port // BANK_INPUTS].append(2)

        # iSLIP over the unreserved ports
        matched_inputs = held_inputs
        matched_outputs = reserved_outputs
        column = self.column
        for iteration in range(1, self.iterations + 1):
            final_edge = iteration + 1
            offers = [0] * PORTS
            free_outputs = ~matched_outputs & ALL_PORTS
            any_offer = False
            while free_outputs:
                output = (free_outputs & -free_outputs).bit_length() - 1
                free_outputs &= free_outputs - 1
                requests = column[output] & ~matched_inputs
                if requests:
                    chosen = first_at_or_after(requests, self.grant_pointer[output])
                    offers[chosen] |= 1 << output
                    any_offer = True
            if not any_offer:
                break

            accepts = []
            for input_port in range(PORTS):
                if offers[input_port]:
                    accepts.append((input_port,
                                    first_at_or_after(offers[input_port], self.accept_pointer[input_port])))

            # read budget per bank
            kept = []
            if self.budget:
                count = [0] * BANKS
                for input_port, output in accepts:
                    count[input_port // BANK_INPUTS] += 1
                limit = [0] * BANKS
                for bank in range(BANKS):
                    if count[bank]:
                        waiting = pending_reads(bank_finals[bank], iteration)
                        edges_left = LAST_READ_EDGE - (iteration + 1)
                        limit[bank] = max(edges_left - max(waiting - 1, 0), 0)
                used = [0] * BANKS
                for input_port, output in accepts:
                    bank = input_port // BANK_INPUTS
                    if used[bank] < limit[bank]:
                        used[bank] += 1
                        kept.append((input_port, output))
                    else:
                        result.cuts.append((iteration, bank, input_port, output))
            else:
                kept = accepts

            for input_port, output in kept:
                matched_inputs |= 1 << input_port
                matched_outputs |= 1 << output
                result.pairs.append(Pair(input_port, output, 0, iteration, final_edge))
                bank_finals[input_port // BANK_INPUTS].append(final_edge)
                if iteration == 1:
                    self.grant_pointer[output] = (input_port + 1) % PORTS
                    self.accept_pointer[input_port] = (output + 1) % PORTS

        for pair in result.pairs:
            queue = pair.input * PORTS + pair.output
            pair.seq = self.head[queue]
            pair.occupancy = self.occupancy[queue]
        return result

    # ------------------------------------------------------------------
    # Queue updates
    # ------------------------------------------------------------------

    def _apply_grant(self, state, input_port, output, messages):
        occupancy, head, tail, xoff, profile = state
        occupancy -= 1
        head = (head + 1) % SEQ_MODULUS
        if xoff and occupancy <= self.queue_xon_level[profile]:
            xoff = 0
            messages.append((input_port, output, 0))
        return (occupancy, head, tail, xoff, profile)

    def _apply_arrival(self, state, input_port, output, seq, new_profile, messages, full):
        """Only an arrival that finds the queue empty sets its profile."""
        occupancy, head, tail, xoff, profile = state
        mixed = occupancy > 0 and profile != new_profile
        if full:
            return state, True, mixed
        if occupancy == 0:
            head = seq
            profile = new_profile
        tail = seq
        occupancy += 1
        if not xoff and occupancy >= self.queue_xoff_level[profile]:
            xoff = 1
            messages.append((input_port, output, 1))
        return (occupancy, head, tail, xoff, profile), False, mixed

    def _entry(self, queue):
        return (self.occupancy[queue], self.head[queue], self.tail[queue],
                self.xoff[queue], self.profile[queue])

    def _update(self, state, queue, grant, arrival, arrival_first=False):
        input_port, output = divmod(queue, PORTS)
        messages = []
        dropped = False
        mixed = False
        # an arrival is judged full before its own slot's grant
        full = state[0] >= MAX_OCCUPANCY
        if grant and not arrival_first:
            state = self._apply_grant(state, input_port, output, messages)
        if arrival is not None:
            state, dropped, mixed = self._apply_arrival(state, input_port, output, *arrival, messages, full)
        if grant and arrival_first:
            state = self._apply_grant(state, input_port, output, messages)
        return state, messages, dropped, mixed

    def order_free(self, input_port, word):
        """True when an arrival gives the same result before or after this slot's grant."""
        dest, kind, traffic_class, seq = decode_arrival(word)
        queue = input_port * PORTS + dest
        if not any(pair.input == input_port and pair.output == dest for pair in self._result.pairs):
            return True
        state = self._entry(queue)
        arrival = (seq, kind << 3 | traffic_class)
        return self._update(state, queue, True, arrival) == self._update(state, queue, True, arrival, True)

    def _store(self, queue, state):
        input_port, output = divmod(queue, PORTS)
        before = self.occupancy[queue]
        occupancy = state[0]
        (self.occupancy[queue], self.head[queue], self.tail[queue],
         self.xoff[queue], self.profile[queue]) = state
        self.total += occupancy - before
        if before == 0 and occupancy > 0:
            self.row[input_port] |= 1 << output
            self.column[output] |= 1 << input_port
        elif before > 0 and occupancy == 0:
            self.row[input_port] &= ~(1 << output)
            self.column[output] &= ~(1 << input_port)

    def finish(self, arrivals):
        """Apply the slot's grants and arrivals (None or a 24-bit word per input)."""
        result = self._result
        if result is None:
            raise RuntimeError("finish called before match")
        self._result = None

        granted = {}
        for pair in result.pairs:
            granted[pair.input * PORTS + pair.output] = pair
        arrived = {}
        for input_port, word in enumerate(arrivals):
            if word is None:
                continue
            dest, kind, traffic_class, seq = decode_arrival(word)
            arrived[input_port * PORTS + dest] = (seq, kind << 3 | traffic_class)

        # the grant goes first where both meet on one queue
        for queue in sorted(set(granted) | set(arrived)):
            input_port, output = divmod(queue, PORTS)
            state = self._entry(queue)
            if queue in granted and state[0] == 0:
                raise AssertionError(f"grant of empty queue {input_port},{output}")
            after, messages, dropped, mixed = self._update(state, queue, queue in granted, arrived.get(queue))
            if queue in granted and queue in arrived:
                other = self._update(state, queue, True, arrived[queue], arrival_first=True)
                if other != (after, messages, dropped, mixed):
                    result.order_dependent.append((input_port, output))
            if mixed:
                self.mix_count = (self.mix_count + 1) % COUNTER_MODULUS
            if dropped:
                self.drop_count = (self.drop_count + 1) % COUNTER_MODULUS
            elif queue in arrived:
                result.arrivals += 1
            self._store(queue, after)
            result.messages.extend(messages)

        result.grants = len(result.pairs)
        self.grant_count = (self.grant_count + result.grants) % COUNTER_MODULUS

        # global bit, grants then arrivals
        total = result.total_before
        for step in [-1] * result.grants + [1] * result.arrivals:
            total += step
            self._global_update(total)
        self.slot += 1
        return result

    def _global_update(self, total):
        if total >= self.global_xoff_level:
            self.global_bit = 1
        elif total <= self.global_xon_level:
            self.global_bit = 0

    def step(self, arrivals=None):
        self.match()
        return self.finish(arrivals or [None] * PORTS)

    def idle_until(self, slot):
        while self.slot < slot:
            self.step()


# ----------------------------------------------------------------------
# Global bit where it is settled
# ----------------------------------------------------------------------

def global_checks(results, xoff_level, xon_level, bit_before):
    """(check, value) for each slot, taken at cycle 0 two slots on.

    Updates of two neighbouring slots can interleave, so the span of
    totals of a slot takes in every order of its own updates and those of
    the slot before. A value is checked only where the bit is certain
    after the slot before and no total in this slot or the next can move
    it, which leaves the bit settled for more than a slot.
    """
    spans = []
    for line, result in enumerate(results):
        before = results[line - 1] if line > 0 else None
        start = before.total_before if before else result.total_before
        down = result.grants + (before.grants if before else 0)
        up = result.arrivals + (before.arrivals if before else 0)
        spans.append((start - down, start + up))

    possible = []
    states = {bit_before}
    for low, high in spans:
        if low >= xoff_level:
            states = {1}
        elif high <= xon_level:
            states = {0}
        else:
            if high >= xoff_level:
                states = states | {1}
            if low <= xon_level:
                states = states | {0}
        possible.append(states)

    checks = []
    for line in range(len(results)):
        before = possible[line - 1] if line > 0 else {bit_before}
        if line + 2 >= len(results) or len(before) != 1:
            checks.append((0, 0))
            continue
        value = next(iter(before))
        steady = True
        for low, high in spans[line:line + 2]:
            if value == 0 and high >= xoff_level:
                steady = False
            if value == 1 and low <= xon_level:
                steady = False
        checks.append((1, value) if steady else (0, 0))
    return checks
