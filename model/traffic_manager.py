"""Transaction-level reference model of Suriname-TM. Register accesses take
effect between two clk steps, and cells are tracked by bank but not by row."""

from collections import deque

CELLS = 1024
BANKS = 4
ROWS = 256
SLOTS = 80
LANES = 8
CODE_BITS = 72
UNASSIGNED = 0x7F
LATENCY = 7
QUOTA_LIMIT = 1024

MASK64 = (1 << 64) - 1


def credit_cap(num_clients):
    return CELLS - 2 * num_clients - ROWS


# cell contents from a tag

def splitmix64(value):
    z = (value + 0x9E3779B97F4A7C15) & MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def cell_lanes(tag):
    return [splitmix64((tag << 3) | lane) for lane in range(LANES)]


def cell_flags(tag):
    """Start of packet, end of packet and empty-byte count of a tagged cell."""
    mix = splitmix64(tag | (1 << 40))
    return mix & 1, (mix >> 1) & 1, (mix >> 2) & 0x3F


# (72,64) Hsiao code

def _hsiao_columns():
    weight3 = [v for v in range(256) if bin(v).count("1") == 3]
    weight5 = [v for v in range(256) if bin(v).count("1") == 5]
    return weight3[:56] + weight5[:8]


DATA_COLUMNS = _hsiao_columns()
COLUMN_BIT = {column: bit for bit, column in enumerate(DATA_COLUMNS)}


def ecc_check(data):
    check = 0
    for bit in range(64):
        if (data >> bit) & 1:
            check ^= DATA_COLUMNS[bit]
    return check


def ecc_decode(data, check):
    """Returns the delivered data and 'clean', 'corrected' or 'uncorrectable'."""
    syndrome = ecc_check(data) ^ check
    if syndrome == 0:
        return data, "clean"
    if syndrome in COLUMN_BIT:
        return data ^ (1 << COLUMN_BIT[syndrome]), "corrected"
    if bin(syndrome).count("1") == 1:
        return data, "corrected"
    return data, "uncorrectable"


# register map

CAL_A = 0x000
CAL_B = 0x200
QUOTA = 0x400
OCCUPANCY = 0x600
DROP_BAD_CLIENT = 0x800
DROP_NO_CREDIT = 0x804
DROP_NO_BUFFER = 0x808
BAD_SLOT = 0x80C
ECC_CORRECTED = 0x810
ECC_UNCORRECTABLE = 0x820
STATUS = 0x840
ECC_INJECT = 0x844
INFO = 0x848
TOTAL = 0x84C

COUNTER_NAMES = {
    DROP_BAD_CLIENT: "drop_bad_client",
    DROP_NO_CREDIT: "drop_no_credit",
    DROP_NO_BUFFER: "drop_no_buffer",
    BAD_SLOT: "bad_slot",
}
for _bank in range(BANKS):
    COUNTER_NAMES[ECC_CORRECTED + 4 * _bank] = f"ecc_corrected_{_bank}"
    COUNTER_NAMES[ECC_UNCORRECTABLE + 4 * _bank] = f"ecc_uncorrectable_{_bank}"


class Cell:
    def __init__(self, tag, client, accepted):
        self.tag = tag
        self.client = client
        self.sop, self.eop, self.empty = cell_flags(tag)
        self.lanes = [(data, ecc_check(data)) for data in cell_lanes(tag)]
        self.accepted = accepted
        self.written = None
        self.bank = None
        self.candidate = None


class Response:
    """What the east port shows for one request."""

    def __init__(self, client, cell=None):
        self.client = client
        self.cell = cell
        self.none = cell is None
        self.error = False
        self.flips = []
        if cell is not None:
            originals = cell_lanes(cell.tag)
            for lane, (data, check) in enumerate(cell.lanes):
                delivered, status = ecc_decode(data, check)
                if status == "uncorrectable":
                    self.error = True
                if delivered != originals[lane]:
                    self.flips.append((lane, delivered ^ originals[lane]))

    def describe(self):
        if self.none:
            return f"none client {self.client}"
        return f"cell {self.cell.tag:#x} client {self.client} error {int(self.error)}"


class TrafficManager:
    def __init__(self, num_clients=80, credit_delay=1):
        self.num_clients = num_clients
        self.cap = credit_cap(num_clients)
        self.credit_delay = credit_delay
        self.cycle = 0
        self.reset()

    # state

    def reset(self):
        n = self.num_clients
        self.in_reset = False
        self.calendar = [[UNASSIGNED] * SLOTS, [UNASSIGNED] * SLOTS]
        self.quota = [0] * n
        self.held = [0] * n
        self.queue = [deque() for _ in range(n)]
        self.inflight = [0] * n
        self.counters = {name: 0 for name in COUNTER_NAMES.values()}
        self.status = 0
        self.inject = 0
        self.rr = n - 1
        self.claimed_unfreed = 0

        # reserved pairs and free counts per bank
        self.free = [ROWS] * BANKS
        self.pair = []
        for client in range(n):
            first = (client % BANKS, client // 4)
            second = ((client + 2) % BANKS, 128 + client // 4)
            self.pair.append((first, second))
            self.free[first[0]] -= 1
            self.free[second[0]] -= 1
        self.next_row = [0] * BANKS

        # pipelines keyed by the pin cycle
        self.cells_on_pins = {}
        self.requests_on_pins = {}
        self.lookups = {}
        self.claims = {}
        self.accepted = {}
        self.responses = {}
        self.upstream_arrivals = {}
        self.upstream = [0] * n
        self.faults = {}

    def total(self):
        stored = sum(len(q) for q in self.queue) + sum(self.inflight)
        return stored + sum(self.held) + self.claimed_unfreed

    def stored(self, client):
        return len(self.queue[client]) + self.inflight[client]

    def owed(self, client):
        return self.quota[client] - self.stored(client) - self.held[client]

    # register file

    def _decode(self, addr):
        offset = addr & 0xFFF
        if offset < CAL_B:
            slot = offset // 4
            return ("cal", 0, slot) if slot < SLOTS else None
        if offset < QUOTA:
            slot = (offset - CAL_B) // 4
            return ("cal", 1, slot) if slot < SLOTS else None
        if offset < OCCUPANCY:
            client = (offset - QUOTA) // 4
            return ("quota", client) if client < self.num_clients else None
        if offset < 0x800:
            client = (offset - OCCUPANCY) // 4
            return ("occupancy", client) if client < self.num_clients else None
        if offset in COUNTER_NAMES:
            return ("counter", COUNTER_NAMES[offset])
        return {STATUS: ("status",), ECC_INJECT: ("inject",), INFO: ("info",),
                TOTAL: ("total",)}.get(offset)

    def read_reg(self, addr):
        field = self._decode(addr)
        if field is None or addr & 3:
            return "error", 0
        kind = field[0]
        if kind == "cal":
            return "okay", self.calendar[field[1]][field[2]]
        if kind == "quota":
            return "okay", self.quota[field[1]]
        if kind == "occupancy":
            client = field[1]
            return "okay", self.stored(client) | (self.held[client] << 16)
        if kind == "counter":
            return "okay", self.counters[field[1]]
        if kind == "status":
            return "okay", self.status
        if kind == "inject":
            return "okay", self.inject
        if kind == "info":
            return "okay", self.num_clients | (self.cap << 16)
        return "okay", self.total()

    def write_reg(self, addr, value):
        field = self._decode(addr)
        if field is None or addr & 3:
            return "error"
        kind = field[0]
        if kind in ("occupancy", "info", "total"):
            return "error"
        if kind == "cal":
            self.calendar[field[1]][field[2]] = value & 0x7F
        elif kind == "quota":
            # refused when bit 10 is set or when the new quota and, for every other client, the
            # larger of its quota and what it holds would add up to more than the cap
            client = field[1]
            value &= 0x7FF
            others = sum(max(self.quota[c], self.quota[c] - self.owed(c))
                         for c in range(self.num_clients) if c != client)
            if value >= QUOTA_LIMIT or others + value > self.cap:
                return "refused"
            self.quota[client] = value
        elif kind == "counter":
            self.counters[field[1]] = 0
        elif kind == "status":
            self.status &= ~value & 0xF
        elif kind == "inject":
            self.inject = value & 0x73
        return "okay"

    # one clk cycle

    def core_reset(self):
        """rst_n asserted in this cycle: nothing in flight survives."""
        cycle = self.cycle
        self.reset()
        self.cycle = cycle
        self.in_reset = True

    def core_release(self):
        self.in_reset = False

    def step(self, cell=None, slot=None):
        """cell is (client, tag) and slot is (slot_id, calendar) on the pins in
        this cycle. Returns the response on the east pins in this cycle (a
        Response or None) and the credit on the west pins (client or None)."""
        t = self.cycle
        if self.in_reset:
            cell = None
            slot = None

        self._claim(t)
        read_bank = self._read_bank(t)
        self._write(t, read_bank)
        self._accept(t)
        self._lookup(t)
        self._free(t)
        self._credit(t)

        response = self.responses.pop(t - LATENCY, None)
        credit = self.upstream_arrivals.pop(t, None)
        if credit is not None:
            self.upstream[credit] += 1

        if cell is not None:
            self.cells_on_pins[t] = cell
        if slot is not None:
            self.requests_on_pins[t] = slot
        self.cycle += 1
        return response, credit

    def _lookup(self, t):
        slot = self.requests_on_pins.pop(t - 1, None)
        if slot is None:
            return
        slot_id, which = slot
        if slot_id >= SLOTS:
            self.counters["bad_slot"] = min(self.counters["bad_slot"] + 1, 0xFFFF)
            client = UNASSIGNED
        else:
            client = self.calendar[which][slot_id]
        self.lookups[t - 1] = client

    def _claim(self, t):
        request = t - 2
        if request not in self.lookups:
            return
        client = self.lookups.pop(request)
        cell = None
        if client < self.num_clients and self.queue[client]:
            cell = self.queue[client].popleft()
            self.claimed_unfreed += 1
        self.claims[request] = cell
        self.responses[request] = Response(client, cell)

    def _read_bank(self, t):
        cell = self.claims.get(t - 3)
        return cell.bank if cell is not None else None

    def _write(self, t, read_bank):
        cell = self.accepted.pop(t - 1, None)
        if cell is None:
            return
        client = cell.client
        self.inflight[client] -= 1
        first, second = self.pair[client]
        if first[0] == read_bank:
            taken, kept = second, first
        else:
            taken, kept = first, second
        banks = [b for b in range(BANKS) if b != kept[0] and self.free[b] > 0]
        if not banks:
            self.counters["drop_no_buffer"] = min(self.counters["drop_no_buffer"] + 1, 0xFFFF)
            return
        fresh_bank = max(banks, key=lambda b: (self.free[b], -b))
        self.free[fresh_bank] -= 1
        self.pair[client] = (kept, (fresh_bank, None))
        cell.bank = taken[0]
        cell.candidate = "B" if taken is second else "A"
        cell.written = t
        self.queue[client].append(cell)

    def _accept(self, t):
        pins = self.cells_on_pins.pop(t - 1, None)
        if pins is None:
            return
        client, tag = pins
        cell = Cell(tag, client, t)
        if self.inject & 1:
            lane = (self.inject >> 4) & 7
            flip = 3 if self.inject & 2 else 1
            data, check = cell.lanes[lane]
            cell.lanes[lane] = (data ^ flip, check)
            self.inject &= ~1
        for lane, bit in self.faults.pop(tag, []):
            data, check = cell.lanes[lane]
            if bit < 64:
                cell.lanes[lane] = (data ^ (1 << bit), check)
            else:
                cell.lanes[lane] = (data, check ^ (1 << (bit - 64)))
        if client >= self.num_clients:
            self.counters["drop_bad_client"] = min(self.counters["drop_bad_client"] + 1, 0xFFFF)
            return
        if self.held[client] == 0:
            self.counters["drop_no_credit"] = min(self.counters["drop_no_credit"] + 1, 0xFFFF)
            return
        self.held[client] -= 1
        self.inflight[client] += 1
        self.accepted[t] = cell

    def _free(self, t):
        cell = self.claims.pop(t - 4, None)
        if cell is None:
            return
        self.claimed_unfreed -= 1
        self.free[cell.bank] += 1
        self._count_read(cell)

    def _count_read(self, cell):
        statuses = [ecc_decode(d, c)[1] for d, c in cell.lanes]
        bank = cell.bank
        if "uncorrectable" in statuses:
            name = f"ecc_uncorrectable_{bank}"
            self.status |= 1 << bank
        elif "corrected" in statuses:
            name = f"ecc_corrected_{bank}"
        else:
            return
        self.counters[name] = min(self.counters[name] + 1, 0xFFFF)

    def _credit(self, t):
        if self.total() >= self.cap:
            return
        n = self.num_clients
        for step in range(1, n + 1):
            client = (self.rr + step) % n
            if self.owed(client) > 0 and self.held[client] < 1024:
                self.held[client] += 1
                self.rr = client
                self.upstream_arrivals[t + self.credit_delay] = client
                return

    # helpers for scripts

    def add_faults(self, tag, faults):
        """Bits of the stored code word that the macros invert for the cell of
        this tag: (lane, bit) with data bits 0 to 63 and check bits 64 to 71."""
        for lane, bit in faults:
            if not (0 <= lane < LANES and 0 <= bit < CODE_BITS):
                raise ValueError(f"no code word bit {bit} in lane {lane}")
        self.faults[tag] = list(faults)

    def settled(self):
        """True when no credit is owed that could still be issued."""
        if self.upstream_arrivals:
            return False
        if self.total() >= self.cap:
            return True
        return all(self.owed(c) <= 0 for c in range(self.num_clients))

    def busy(self):
        return bool(self.cells_on_pins or self.requests_on_pins or self.lookups
                    or self.claims or self.accepted or self.responses)
