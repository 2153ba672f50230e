"""Stimulus and expected results of one directed case, as the testbench plays
them: a clk program of 128-bit words and an hclk program of 256-bit words.
The field layout here and in tb/tb_suriname_tm.sv must agree."""

from traffic_manager import LATENCY, QUOTA, TrafficManager

# clk program operations
CLK_END = 0
CLK_CYCLE = 1
CLK_IDLE = 2
CLK_MARK = 3
CLK_WAIT_AHB = 4
CLK_RESET_ASSERT = 5
CLK_RESET_RELEASE = 6
CLK_WAIT_INIT = 7
CLK_CHECK_HELD = 8
CLK_CHECK_TOTAL = 9
CLK_CREDIT_QUIET = 10
CLK_WINDOW_START = 11
CLK_WINDOW_END = 12
CLK_CHECK_WHOLE = 13
CLK_LIMIT = 14
CLK_FLIP = 15

# cell modes
CELL_ACCEPT = 0
CELL_NO_CREDIT = 1
CELL_BAD_CLIENT = 2
CELL_IGNORED = 3

# expected response kinds
EXP_NONE = 0
EXP_CELL = 1
EXP_NONE_EITHER = 2
EXP_CELL_INJECT_EITHER = 3
EXP_CELL_INJECT_AFTER = 4
EXP_IGNORED = 5
EXP_FREE = 7

# hclk program operations
AHB_END = 0
AHB_XFER = 1
AHB_IDLE = 2
AHB_MARK = 3
AHB_WAIT_CLK = 4
AHB_FABRIC_RESET = 5
AHB_WAIT_CORE_RESET = 6
AHB_WAIT_CORE_RELEASE = 7

RESP_OKAY = 0
RESP_ERROR = 1
RESP_EITHER = 2

CHECK_NONE = 0
CHECK_EXACT = 1
CHECK_RECORDED = 2
CHECK_OCCUPANCY = 3
CHECK_TOTAL = 4
CHECK_BAD_SLOT_RANGE = 5
CHECK_EITHER = 6

HTRANS_IDLE = 0
HTRANS_BUSY = 1
HTRANS_NONSEQ = 2
HTRANS_SEQ = 3


def clk_word(op, **f):
    w = op << 124
    if op == CLK_CYCLE:
        w |= f.get("cell_valid", 0) << 123
        w |= f.get("cell_mode", 0) << 121
        w |= f.get("cell_client", 0) << 114
        w |= f.get("cell_tag", 0) << 90
        w |= f.get("slot_valid", 0) << 89
        w |= f.get("slot_id", 0) << 82
        w |= f.get("slot_calendar", 0) << 81
        w |= f.get("kind", 0) << 78
        w |= f.get("client", 0) << 71
        w |= f.get("alt_client", 0) << 64
        w |= f.get("tag", 0) << 40
        w |= f.get("error", 0) << 39
        w |= f.get("lane", 0) << 36
        w |= f.get("flip", 0) << 35
        w |= f.get("alt_lane", 0) << 32
        w |= f.get("wait_credit", 0) << 31
        # a stored fault is lane and code word bit plus one, and 0 is none
        for index, (lane, bit) in enumerate(f.get("faults", [])):
            w |= ((lane << 7) | (bit + 1)) << (21 - 10 * index)
    elif op == CLK_FLIP:
        w |= f["lane"] << 64
        w |= f["mask"]
    elif op == CLK_CHECK_HELD:
        w |= f["client"] << 114
        w |= f["value"]
    elif op == CLK_IDLE:
        # free traffic: senders low to high, requests at random or in turn, slot to client by
        # one owner or by slot modulo a count
        w |= f.get("free", 0) << 32
        w |= f.get("turn", 0) << 33
        w |= f.get("by_slot", 0) << 34
        w |= f.get("owner", 0) << 41
        w |= f.get("low", 0) << 48
        w |= f.get("high", 0) << 55
        w |= f.get("value", 0)
    else:
        w |= f.get("value", 0)
    return w


def ahb_word(op, **f):
    w = op << 252
    if op == AHB_XFER:
        w |= (f["addr"] & 0xFFFFFFFF) << 220
        w |= f.get("write", 0) << 219
        w |= f.get("size", 2) << 216
        w |= f.get("trans", HTRANS_NONSEQ) << 214
        w |= f.get("sel", 1) << 213
        w |= f.get("burst", 0) << 210
        w |= f.get("prot", 0) << 206
        w |= f.get("lock", 0) << 205
        w |= (f.get("wdata", 0) & 0xFFFFFFFF) << 173
        w |= f.get("resp", RESP_OKAY) << 171
        w |= f.get("check", CHECK_NONE) << 168
        w |= (f.get("expect", 0) & 0xFFFFFFFF) << 136
        w |= (f.get("mask", 0xFFFFFFFF) & 0xFFFFFFFF) << 104
        w |= (f.get("alt", 0) & 0xFFFFFFFF) << 72
        w |= f.get("record", 0) << 68
        w |= f.get("back_to_back", 0) << 67
        w |= f.get("other_wait", 0) << 59
        w |= f.get("max_wait", 0) << 51
        w |= f.get("error_waits", 0) << 42
        w |= f.get("carried", 0) << 43
    elif op == AHB_FABRIC_RESET:
        w |= f.get("delay", 0) << 32
        w |= f["value"]
    else:
        w |= f.get("value", 0)
    return w


class Case:
    """Builds one run. Register accesses reach the model at the point in the
    clk program where they are written, so a script separates configuration
    from the traffic that depends on it with sync()."""

    def __init__(self, name, title, num_clients=80, credit_delay=4):
        self.name = name
        self.title = title
        self.model = TrafficManager(num_clients, credit_delay)
        self.num_clients = num_clients
        self.clk = []
        self.ahb = []
        self.marker = 0
        self.record = 0
        self.tag = 0x100
        self.requests = {}
        self.clk_pending = False
        self.free_cycles = 0

    # clk side

    def next_tag(self):
        self.tag += 1
        return self.tag

    def cycle(self, cell=None, slot=None, cell_mode=None, either=None, inject=None,
              wait_credit=False, faults=None):
        """cell is a client number (a fresh tag is taken) or (client, tag).
        slot is (slot_id, calendar). either gives the other client that a
        request may see while its calendar entry is rewritten. inject is
        ('either', lane_a, lane_b) or ('after', lane) for the collision of an
        injection with a write of the injection register. faults lists up to
        three (lane, bit) of the cell's code words that the macros store
        inverted, data bits 0 to 63 and check bits 64 to 71."""
        m = self.model
        if self.free_cycles:
            raise ValueError(f"{self.name}: the model does not follow the free traffic")
        fields = {}
        model_cell = None
        if cell is not None:
            client, tag = cell if isinstance(cell, tuple) else (cell, self.next_tag())
            if cell_mode is None:
                if m.in_reset:
                    cell_mode = CELL_IGNORED
                elif client >= self.num_clients:
                    cell_mode = CELL_BAD_CLIENT
                else:
                    cell_mode = CELL_ACCEPT
            if wait_credit:
                guard = 0
                while m.upstream[client] < 1:
                    self._step_quiet()
                    guard += 1
                    if guard > 1000:
                        raise ValueError(f"{self.name}: client {client} is never paid")
                fields["wait_credit"] = 1
            if cell_mode == CELL_ACCEPT and m.upstream[client] < 1:
                raise ValueError(f"{self.name}: client {client} has no credit at model cycle {m.cycle}")
            if cell_mode == CELL_NO_CREDIT and (m.upstream[client] != 0 or m.held[client] != 0):
                raise ValueError(f"{self.name}: client {client} holds credit at model cycle {m.cycle}")
            fields.update(cell_valid=1, cell_mode=cell_mode, cell_client=client, cell_tag=tag)
            model_cell = (client, tag)
            if faults:
                if len(faults) > 3:
                    raise ValueError(f"{self.name}: at most three stored faults a cell")
                m.add_faults(tag, faults)
                fields["faults"] = list(faults)
        self.clk_pending = True
        entry = None
        if slot is not None:
            slot_id, calendar = slot
            fields.update(slot_valid=1, slot_id=slot_id, slot_calendar=calendar)
            entry = {"op": CLK_CYCLE, "fields": fields, "either": either, "inject": inject,
                     "ignored": m.in_reset}
        else:
            entry = {"op": CLK_CYCLE, "fields": fields}
        self.clk.append(entry)
        pin_cycle = m.cycle
        if cell_mode == CELL_ACCEPT:
            m.upstream[model_cell[0]] -= 1
        response, _ = m.step(model_cell, slot if not m.in_reset else None)
        if slot is not None and not entry["ignored"]:
            self.requests[pin_cycle] = entry
        if response is not None:
            self._expect(m.cycle - 1 - LATENCY, response)
        return entry

    def _expect(self, pin_cycle, response):
        entry = self.requests.pop(pin_cycle)
        f = entry["fields"]
        if response.none:
            f.update(kind=EXP_NONE, client=response.client)
            if entry["either"] is not None:
                f.update(kind=EXP_NONE_EITHER, alt_client=entry["either"])
            return
        f.update(kind=EXP_CELL, client=response.client, tag=response.cell.tag,
                 error=int(response.error))
        if response.flips:
            f.update(flip=1)
            entry["flips"] = list(response.flips)
        inject = entry["inject"]
        if inject is not None:
            if inject[0] == "either":
                f.update(kind=EXP_CELL_INJECT_EITHER, error=1, lane=inject[1], alt_lane=inject[2], flip=1)
            else:
                f.update(kind=EXP_CELL_INJECT_AFTER, lane=inject[1], alt_lane=inject[1])

    def _step_quiet(self):
        """A model cycle that the bench spends waiting, with nothing on the pins."""
        response, _ = self.model.step()
        if response is not None:
            self._expect(self.model.cycle - 1 - LATENCY, response)

    def idle(self, count):
        if count <= 0:
            return
        self.clk_pending = True
        self.clk.append({"op": CLK_IDLE, "value": count})
        for _ in range(count):
            response, _ = self.model.step()
            if response is not None:
                self._expect(self.model.cycle - 1 - LATENCY, response)

    def free(self, count, senders, turn=False, owner=None, modulus=None):
        """Free traffic for count cycles, which the model does not follow: the bench
        upstream sends a cell of the clients senders[0] to senders[1] in turn whenever it
        holds a credit of one, and the shim requests a slot of calendar A in every cycle,
        at random or every slot in turn. The bench expects the slot's client to be owner,
        or the slot number modulo modulus, and checks every response against the cells
        that it sent. Only register accesses and idle cycles may follow."""
        if (owner is None) == (modulus is None):
            raise ValueError(f"{self.name}: free traffic needs an owner or a modulus")
        self.free_cycles += count
        self.clk_op(CLK_IDLE, count, free=1, turn=int(turn), by_slot=int(modulus is not None),
                    owner=owner if owner is not None else modulus, low=senders[0], high=senders[1])

    def clk_op(self, op, value=0, **extra):
        self.clk_pending = True
        self.clk.append({"op": op, "value": value, **extra})

    def drain(self, count=12):
        self.idle(count)
        if self.model.busy():
            raise ValueError(f"{self.name}: pipeline not drained")

    def settle(self, quiet=24):
        """Waits until the block has paid every credit it can."""
        self.drain()
        self.clk_op(CLK_CREDIT_QUIET, quiet)
        guard = 0
        while not self.model.settled():
            self.model.step()
            guard += 1
            if guard > 5000:
                raise ValueError(f"{self.name}: credits never settle")

    def check_credits(self, clients=None, whole=True):
        m = self.model
        for client in clients if clients is not None else range(self.num_clients):
            self.clk_op(CLK_CHECK_HELD, m.upstream[client], client=client)
        self.clk_op(CLK_CHECK_TOTAL, m.total())
        if whole:
            if sum(m.quota) > m.cap:
                raise ValueError(f"{self.name}: credits cannot be whole above the cap")
            self.clk_op(CLK_CHECK_WHOLE)

    def reset_assert(self):
        m = self.model
        # requests that have claimed a cell keep their claim for the bench's
        # credit accounting, although only the one due in this cycle is answered
        for pin_cycle, response in sorted(m.responses.items()):
            if pin_cycle in self.requests:
                self._expect(pin_cycle, response)
        self.requests.clear()
        self.clk_op(CLK_RESET_ASSERT)
        m.core_reset()

    def reset_release(self, hold=False):
        """Releases rst_n in this cycle; the next cycle() is the first one in
        which credit_init and resp_init are low. With hold, the first stage of
        the core reset synchronizer is held over one more edge, and the init
        outputs fall one cycle later."""
        self.clk_op(CLK_RESET_RELEASE, int(hold))
        self.idle(2)
        self.clk_op(CLK_WAIT_INIT, int(hold))
        self.model.core_release()

    def window(self, start, least=0):
        """least is the count of cells out that the requests of the window must reach."""
        if start:
            self.clk_op(CLK_WINDOW_START)
        else:
            self.clk_op(CLK_WINDOW_END, least)

    # hclk side

    def new_marker(self):
        self.marker += 1
        return self.marker

    def sync(self, drain=12):
        """Both programs wait for each other; the clk side first drains."""
        self.drain(drain)
        marker = self.new_marker()
        self.clk_op(CLK_MARK, marker)
        self.ahb.append({"op": AHB_MARK, "value": marker})
        self.clk_op(CLK_WAIT_AHB, marker)
        self.ahb.append({"op": AHB_WAIT_CLK, "value": marker})
        self.clk_pending = False

    def clk_mark(self):
        """The hclk program may wait for the clk program to reach this point."""
        marker = self.new_marker()
        self.clk_op(CLK_MARK, marker)
        return marker

    def ahb_wait_clk(self, marker):
        self.ahb.append({"op": AHB_WAIT_CLK, "value": marker})
        self.clk_pending = False

    def _after_clk(self):
        """An access written after clk activity waits for the clk program to
        reach that point, so that both programs keep the script's order."""
        if self.clk_pending:
            marker = self.new_marker()
            self.clk.append({"op": CLK_MARK, "value": marker})
            self.ahb.append({"op": AHB_WAIT_CLK, "value": marker})
            self.clk_pending = False

    def ahb_mark(self):
        self._after_clk()
        marker = self.new_marker()
        self.ahb.append({"op": AHB_MARK, "value": marker})
        return marker

    def clk_wait_ahb(self, marker):
        self.clk_op(CLK_WAIT_AHB, marker)

    def xfer(self, addr, **f):
        self._after_clk()
        f["addr"] = addr
        self.ahb.append({"op": AHB_XFER, **f})

    def write(self, addr, value, apply=True, **f):
        resp = self.model.write_reg(addr, value) if apply else "okay"
        f.setdefault("resp", RESP_OKAY if resp == "okay" else RESP_ERROR)
        if resp == "refused":
            f.setdefault("carried", 1)
        self.xfer(addr, write=1, wdata=value, **f)

    def read(self, addr, expect=None, mask=0xFFFFFFFF, **f):
        resp, value = self.model.read_reg(addr)
        if expect is not None:
            value = expect
        f.setdefault("resp", RESP_OKAY if resp == "okay" else RESP_ERROR)
        f.setdefault("check", CHECK_EXACT if resp == "okay" else CHECK_NONE)
        self.xfer(addr, write=0, expect=value, mask=mask, **f)

    def new_record(self):
        self.record += 1
        if self.record > 15:
            raise ValueError("at most 15 recorded outcomes")
        return self.record

    def ahb_idle(self, count):
        self._after_clk()
        self.ahb.append({"op": AHB_IDLE, "value": count})

    def ahb_op(self, op, value=0, **f):
        self._after_clk()
        self.ahb.append({"op": op, "value": value, **f})

    def set_quota(self, client, value, refused=False):
        """refused says whether the block must refuse the write, or None for
        whatever the model decides."""
        resp = self.model.write_reg(QUOTA + 4 * client, value)
        if refused is not None and (resp != "okay") != refused:
            raise ValueError(f"{self.name}: quota {value} of client {client} "
                             f"{'taken' if resp == 'okay' else 'refused'} at model cycle {self.model.cycle}")
        self.xfer(QUOTA + 4 * client, write=1, wdata=value,
                  resp=RESP_OKAY if resp == "okay" else RESP_ERROR, carried=int(resp == "refused"))
        return resp == "okay"

    # output

    def words(self):
        if self.requests:
            raise ValueError(f"{self.name}: requests without a response: {sorted(self.requests)[:4]}")
        clk = [clk_word(CLK_LIMIT, value=self.limit())]
        for entry in self.clk:
            if entry["op"] == CLK_CYCLE:
                f = dict(entry["fields"])
                if entry.get("ignored"):
                    f["kind"] = EXP_IGNORED
                if f.get("kind") == EXP_CELL:
                    for lane, mask in entry.get("flips", []):
                        clk.append(clk_word(CLK_FLIP, lane=lane, mask=mask))
                clk.append(clk_word(CLK_CYCLE, **f))
            elif entry["op"] == CLK_CHECK_HELD:
                clk.append(clk_word(CLK_CHECK_HELD, client=entry["client"], value=entry["value"]))
            else:
                clk.append(clk_word(entry["op"], **{k: v for k, v in entry.items() if k != "op"}))
        clk.append(clk_word(CLK_END))
        ahb = []
        for entry in self.ahb:
            f = dict(entry)
            op = f.pop("op")
            ahb.append(ahb_word(op, **f))
        ahb.append(ahb_word(AHB_END))
        return clk, ahb

    def limit(self):
        """Watchdog in clk cycles: the modelled cycles plus the register
        accesses, which cost up to about 40 clk cycles each."""
        transfers = sum(1 for e in self.ahb if e["op"] == AHB_XFER)
        return self.model.cycle + self.free_cycles + 60 * transfers + 20000
