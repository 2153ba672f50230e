"""Writes the directed cases of the testbench into tests/cases.

Usage: python3 model/cases.py [OUTPUT_FOLDER]
"""

import copy
import glob
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from program import (AHB_FABRIC_RESET, AHB_WAIT_CORE_RELEASE, AHB_WAIT_CORE_RESET,
                     CELL_NO_CREDIT, CHECK_BAD_SLOT_RANGE, CHECK_EITHER, CHECK_TOTAL, CLK_CREDIT_QUIET,
                     CHECK_NONE, CHECK_OCCUPANCY, CHECK_RECORDED,
                     HTRANS_BUSY, HTRANS_IDLE, HTRANS_NONSEQ, HTRANS_SEQ, RESP_EITHER,
                     RESP_ERROR, RESP_OKAY, Case)
from traffic_manager import (BAD_SLOT, CAL_A, CAL_B, DROP_BAD_CLIENT, DROP_NO_BUFFER,
                             DROP_NO_CREDIT, ECC_CORRECTED, ECC_INJECT, ECC_UNCORRECTABLE,
                             INFO, OCCUPANCY, QUOTA, SLOTS, STATUS, TOTAL)

COMMAND = "make cases (python3 model/cases.py)"
TRACES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
COUNTERS = [DROP_BAD_CLIENT, DROP_NO_CREDIT, DROP_NO_BUFFER, BAD_SLOT] + \
    [ECC_CORRECTED + 4 * b for b in range(4)] + [ECC_UNCORRECTABLE + 4 * b for b in range(4)]


def configure(case, quotas=None, cal_a=None, cal_b=None):
    for client, value in (quotas or {}).items():
        case.set_quota(client, value)
    for slot, client in (cal_a or {}).items():
        case.write(CAL_A + 4 * slot, client)
    for slot, client in (cal_b or {}).items():
        case.write(CAL_B + 4 * slot, client)
    case.sync()
    case.settle()


def has_credit(case, client, margin=3):
    """Seeded traffic sends only with a margin, because the order in which the
    block serves owed clients is its own."""
    return case.model.upstream[client] >= margin


def empty_queues(case, slot_of):
    case.drain()
    for client, slot in slot_of.items():
        for _ in range(len(case.model.queue[client])):
            case.cycle(slot=slot)
    case.drain()
    if any(case.model.queue):
        raise ValueError(f"{case.name}: queues still hold cells")


def read_counters(case, addresses=COUNTERS):
    for addr in addresses:
        case.read(addr)


def read_occupancy(case, clients):
    for client in clients:
        case.read(OCCUPANCY + 4 * client)
    case.read(TOTAL)


def workload():
    case = Case("workload", "sustained traffic, one client on every slot and then all 80 clients",
                credit_delay=2)
    rng = random.Random(1)
    perm = list(range(80))
    rng.shuffle(perm)
    slot_b = {client: slot for slot, client in enumerate(perm)}

    quotas = {c: 7 for c in range(80)}
    quotas[5] = 16
    configure(case, quotas, cal_a={s: 5 for s in range(SLOTS)})
    case.check_credits()

    # one cell queued for every client but 5
    for client in range(80):
        if client != 5:
            case.cycle(cell=client)

    # calendar B is written while calendar A is in use
    start = case.clk_mark()
    case.ahb_wait_clk(start)
    for slot in range(SLOTS):
        case.write(CAL_B + 4 * slot, perm[slot])
    written = case.ahb_mark()

    # client 5 owns every slot of calendar A with a queue one cell deep
    phase1 = 2400
    for k in range(phase1):
        if k == 1:
            case.window(True)
        cell = 5 if k < phase1 - 1 else perm[0]
        case.cycle(cell=cell, slot=(k % SLOTS, 0) if k >= 1 else None)
    case.clk_wait_ahb(written)

    # every client in the order of calendar B
    phase2 = 1600
    for k in range(phase2):
        case.cycle(cell=perm[(k + 1) % SLOTS], slot=(k % SLOTS, 1))
    case.window(False)
    for k in range(2 * SLOTS):
        case.cycle(slot=(k % SLOTS, 1))

    # each client alone on consecutive requests, which needs its credits back at full rate
    burst = 24
    order = perm[1:] + perm[:1]
    case.cycle(cell=order[0])
    for index, client in enumerate(order):
        following = order[(index + 1) % len(order)]
        for k in range(burst):
            last = index == len(order) - 1 and k == burst - 1
            case.cycle(cell=None if last else (client if k < burst - 1 else following),
                       slot=(slot_b[client], 1))
    case.settle()
    case.check_credits()
    case.sync()
    read_counters(case, [DROP_BAD_CLIENT, DROP_NO_CREDIT, DROP_NO_BUFFER, BAD_SLOT])
    case.read(TOTAL)
    for slot in range(SLOTS):
        case.read(CAL_A + 4 * slot)
        case.read(CAL_B + 4 * slot)
    case.sync()
    return case


def core_reset():
    case = Case("core_reset", "core reset alone in mid-traffic with a register write in flight")

    # every quota and calendar entry away from its reset value; traffic uses clients 0 to 3
    quotas = {c: 12 if c < 4 else 1 for c in range(80)}
    configure(case, quotas, cal_a={s: s for s in range(SLOTS)}, cal_b={s: 79 - s for s in range(SLOTS)})

    # traffic on four clients
    pre = case.clk_mark()
    case.ahb_wait_clk(pre)
    case.write(CAL_A + 4 * 10, 0x2A)
    case.read(CAL_A + 4 * 10)
    for k in range(120):
        case.cycle(cell=k % 4, slot=(k % 4, 0) if k >= 4 else None)
    ready = case.clk_mark()
    case.ahb_wait_clk(ready)
    issued = case.ahb_mark()
    case.write(CAL_A + 4 * 11, 0x15, resp=RESP_ERROR, error_waits=1, max_wait=200)
    case.clk_wait_ahb(issued)
    for k in range(120, 124):
        case.cycle(cell=k % 4, slot=(k % 4, 0))

    # the reset, with cells and requests still arriving
    case.reset_assert()
    case.ahb_op(AHB_WAIT_CORE_RESET)
    case.write(CAL_A + 4 * 12, 0x33, apply=False, resp=RESP_ERROR)
    for k in range(16):
        case.cycle(cell=k % 4, slot=(k % 4, 0))
    case.ahb_op(AHB_WAIT_CORE_RELEASE)

    # an access in the first hclk cycle after rst_n rises, then more
    first = case.new_record()
    second = case.new_record()
    case.write(CAL_A + 4 * 13, 0x44, apply=False, resp=RESP_ERROR, record=first, back_to_back=1)
    case.write(CAL_A + 4 * 14, 0x55, apply=False, resp=RESP_EITHER, record=second, back_to_back=1,
               error_waits=1, max_wait=40)
    case.read(INFO, back_to_back=1, max_wait=40)
    case.reset_release()

    # the first cycle with the init outputs low is taken
    case.cycle(cell=(0, case.next_tag()), cell_mode=CELL_NO_CREDIT, slot=(0, 0))
    case.cycle(cell=100, slot=(90, 1))
    for k in range(20):
        case.cycle(slot=(k % 4, 0))

    # no client holds a credit, and every calendar entry is unassigned; the write
    # to CAL_A[14] around the release may have taken effect
    for slot in range(SLOTS):
        case.cycle(cell=(slot, case.next_tag()), cell_mode=CELL_NO_CREDIT, slot=(slot, 0),
                   either=0x55 if slot == 14 else None)
        case.cycle(slot=(slot, 1))
    case.sync()

    # configuration and counters are back at their reset values
    for slot in (0, 1, 10, 11, 12, 13):
        case.read(CAL_A + 4 * slot)
    case.read(CAL_A + 4 * 14, check=CHECK_RECORDED, record=second, expect=0x55, alt=0x7F)
    case.xfer(CAL_A + 4 * 13, write=0, resp=RESP_OKAY, check=CHECK_RECORDED, record=first,
              expect=0x44, alt=0x7F)
    case.model.write_reg(CAL_A + 4 * 14, 0x7F)
    case.write(CAL_A + 4 * 14, 0x7F)
    for client in range(4):
        case.read(QUOTA + 4 * client)
    read_counters(case, [DROP_BAD_CLIENT, DROP_NO_CREDIT, BAD_SLOT, TOTAL])
    case.sync()
    case.check_credits(clients=range(4))

    # every client is served again once its quota is written
    configure(case, {c: 7 for c in range(80)}, cal_a={s: s for s in range(SLOTS)})
    case.check_credits()
    for k in range(2 * SLOTS):
        case.cycle(cell=(k * 7) % 80 if k < SLOTS else None,
                   slot=((k - 3) % SLOTS, 0) if k >= 3 else None)
    for k in range(SLOTS):
        case.cycle(slot=(k, 0))
    case.settle()
    case.check_credits()
    case.sync()
    read_occupancy(case, [0, 7, 79])
    case.sync()

    # a core reset right after a write to each slot, so that an entry of either
    # calendar that takes the write port's value during the reset shows
    for slot in range(SLOTS):
        case.write(CAL_A + 4 * slot, slot)
        case.sync()
        case.reset_assert()
        case.idle(6)
        case.reset_release()
        case.cycle(slot=(slot, 0))
        case.cycle(slot=(slot, 1))
        case.sync()
    return case


def fabric_reset():
    case = Case("fabric_reset", "fabric reset alone in mid-traffic with a register write in flight")
    cal = {s: s % 8 for s in range(8)}
    cal[30] = 0x2A
    cal[31] = 0x11
    configure(case, {c: 10 for c in range(8)}, cal_a=cal)

    start = case.clk_mark()
    case.ahb_wait_clk(start)

    # a calendar write in its wait states when hresetn falls
    case.write(CAL_A + 4 * 30, 0x55, apply=False, resp=RESP_EITHER, max_wait=100)
    case.ahb_op(AHB_FABRIC_RESET, 4, delay=3)
    case.read(CAL_A + 4 * 30, check=CHECK_EITHER, expect=0x2A, alt=0x55, max_wait=100)
    case.read(CAL_A + 4 * 2, back_to_back=1)
    case.read(QUOTA + 4 * 3)
    case.ahb_idle(10)

    # a read in flight, whose data must not reach the next read
    case.read(INFO, check=CHECK_NONE, resp=RESP_EITHER, max_wait=100)
    case.ahb_op(AHB_FABRIC_RESET, 2, delay=2)
    case.read(CAL_A + 4 * 5, max_wait=100)
    case.ahb_idle(10)

    # a quota write reaching the core
    case.write(QUOTA + 4 * 7, 10, apply=False, resp=RESP_EITHER, max_wait=100)
    case.ahb_op(AHB_FABRIC_RESET, 3, delay=4)
    case.read(QUOTA + 4 * 7, max_wait=100)

    # a reset with the bus idle
    case.ahb_idle(4)
    case.ahb_op(AHB_FABRIC_RESET, 5, delay=0)
    case.read(CAL_A + 4 * 31)
    done = case.ahb_mark()

    # traffic on eight clients throughout
    for k in range(700):
        case.cycle(cell=k % 8, slot=((k - 8) % 8, 0) if k >= 8 else None)
    case.clk_wait_ahb(done)
    for k in range(8):
        case.cycle(slot=(k, 0))
    case.settle()
    case.check_credits(clients=range(8))
    case.sync()

    # the written entry has its old or new value, and it is then written again
    case.read(CAL_A + 4 * 30, check=CHECK_EITHER, expect=0x2A, alt=0x55)
    for slot in range(8):
        case.read(CAL_A + 4 * slot)
    for client in range(8):
        case.read(QUOTA + 4 * client)
    read_occupancy(case, range(8))
    read_counters(case, [DROP_NO_CREDIT, DROP_BAD_CLIENT, BAD_SLOT])
    case.sync()
    return case


def quotas():
    case = Case("quotas", "quotas, drops, quota writes refused at the credit cap and moved quota")
    configure(case, {c: 2 for c in range(4)}, cal_a={0: 0})
    case.check_credits(clients=range(4))

    # client 0 spends its two credits, then sends one without a credit
    case.cycle(cell=0)
    case.cycle(cell=0)
    case.idle(4)
    case.cycle(cell=(0, case.next_tag()), cell_mode=CELL_NO_CREDIT)
    case.cycle(cell=80)
    case.cycle(cell=127)
    case.sync()
    read_counters(case, [DROP_NO_CREDIT, DROP_BAD_CLIENT, DROP_NO_BUFFER])
    read_occupancy(case, [0, 1])

    # a raised quota is paid out
    case.set_quota(0, 5)
    case.sync()
    case.settle()
    case.check_credits(clients=[0])

    # a lowered one withholds credits until the client is back within it
    case.set_quota(0, 1)
    case.sync()
    for k in range(2):
        case.cycle(slot=(0, 0))
    case.settle()
    case.check_credits(clients=[0], whole=False)
    for k in range(3):
        case.cycle(cell=0)
    case.settle()
    case.check_credits(clients=[0], whole=False)
    for k in range(3):
        case.cycle(slot=(0, 0))
    case.settle()
    case.check_credits(clients=[0])
    case.sync()
    read_occupancy(case, [0])
    case.write(DROP_NO_CREDIT, 0)
    case.write(DROP_BAD_CLIENT, 0)
    read_counters(case, [DROP_NO_CREDIT, DROP_BAD_CLIENT])

    # quotas of 5 to 9, 560 in all, so that each write differs from its neighbours'
    base = {client: 5 + client % 5 for client in range(80)}
    configure(case, base, cal_a={s: s for s in range(SLOTS)})
    case.check_credits()
    case.sync()
    case.read(TOTAL)

    # every client sends all it holds, and the 560 cells are read back out
    send_round_robin(case, base)
    case.sync()
    read_occupancy(case, range(80))
    for client in range(80):
        case.read(QUOTA + 4 * client)
    case.sync()

    # with the buffer full, one cell in and one out in every cycle, so that the
    # cells move through most rows of every bank and writes meet reads
    for k in range(1600):
        case.cycle(cell=(k - 40) % 80 if k >= 40 else None, slot=(k % 80, 0))
    case.drain()
    request_round_robin(case, {client: len(case.model.queue[client]) for client in range(80)})
    case.settle()
    case.check_credits()

    # every quota lowered below what its client holds, then five cells each sent and returned
    for client in range(80):
        case.set_quota(client, 4)
    case.sync()
    send_round_robin(case, {client: 5 for client in range(80)})
    for k in range(400):
        case.cycle(slot=((k * 3) % 80, 0))
    case.settle()
    case.check_credits()
    for client in range(80):
        case.set_quota(client, base[client])
    case.sync()
    case.settle()
    case.check_credits()

    # clients 0 to 15 raised to 12 in turn: the writes that would take the quotas above the
    # cap get ERROR and leave the quota as it was
    m = case.model
    for client in range(16):
        case.set_quota(client, 12, refused=None)
    if all(m.quota[client] == 12 for client in range(16)):
        raise ValueError(f"{case.name}: no quota write refused")
    for client in range(16):
        case.read(QUOTA + 4 * client)
    case.sync()
    case.settle()
    case.check_credits()

    # the largest quota that fits is taken, and one more is refused
    largest = m.quota[15] + m.cap - sum(m.quota)
    for value in (largest + 1, 2047, 1024):
        case.set_quota(15, value, refused=True)
        case.read(QUOTA + 4 * 15)
    case.set_quota(15, largest)
    case.read(QUOTA + 4 * 15)
    case.sync()
    case.settle()
    case.check_credits()
    case.sync()
    case.read(TOTAL, expect=m.cap)

    # clients 16 to 79 send all they hold
    others = {client: m.quota[client] for client in range(16, 80)}
    send_round_robin(case, others)
    case.sync()
    case.read(TOTAL, expect=m.cap)

    # quota moves from clients 16 to 31 to clients 0 to 15 while their cells wait. The raises
    # would fit the quotas, but the lowered clients still hold above theirs, so each is refused
    for client in range(16, 32):
        case.set_quota(client, 4)
    raised = [client for client in range(16) if m.quota[client] < 12]
    if not raised or sum(m.quota) + sum(12 - m.quota[client] for client in raised) > m.cap:
        raise ValueError(f"{case.name}: the raises must fit the quotas alone")
    for client in raised:
        case.set_quota(client, 12, refused=True)
    for client in range(16):
        case.read(QUOTA + 4 * client)
    case.sync()
    case.settle()
    case.check_credits(clients=[], whole=False)
    case.sync()
    case.read(TOTAL, expect=m.cap)
    case.xfer(OCCUPANCY + 4 * 3, write=0, check=CHECK_OCCUPANCY)
    case.xfer(OCCUPANCY + 4 * 16, write=0, check=CHECK_OCCUPANCY)
    case.sync()

    # the waiting cells leave, and the same raises are then taken and paid out
    request_round_robin(case, others)
    case.settle()
    case.check_credits()
    case.sync()
    case.read(TOTAL)
    for client in raised:
        case.set_quota(client, 12)
    case.sync()
    case.settle()
    case.check_credits()
    case.sync()
    case.read(TOTAL)

    # two credits move from client 40 to client 41
    case.set_quota(40, base[40] - 2)
    case.set_quota(41, base[41] + 2)
    case.sync()
    for k in range(2):
        case.cycle(cell=40)
    case.idle(4)
    for k in range(2):
        case.cycle(slot=(40, 0))
    case.settle()
    case.check_credits()
    case.sync()
    read_occupancy(case, [0, 15, 16, 31, 32, 40, 41, 79])
    read_counters(case, [DROP_NO_CREDIT, DROP_BAD_CLIENT, DROP_NO_BUFFER])
    case.sync()

    # select flags through the rows of every bank: cells go in and out in random
    # order, first of 16 clients with the buffer nearly full, then of all 80
    rng = random.Random(3)
    select_flag_sweep(case, range(12), range(12, 16), 8000, rng)
    select_flag_sweep(case, range(0, 80, 2), range(1, 80, 2), 4000, rng, rewrite=True)

    # every quota register takes its bit patterns
    quota_patterns(case)
    return case


def quota_patterns(case):
    """Alternate bits in neighbouring quota registers, then bit 9 alone, each group
    after a core reset, so that every other quota is 0 and nothing is held. A value
    that cannot fit follows bit 9, gets ERROR and leaves bit 9 to be read back. The
    quotas that are taken are paid out while the bus goes on, at times that the model
    does not follow, so the next core reset clears those credits. A group lasts too
    few cycles for them to change the outcome of any of its writes. Every quota and
    calendar entry is at its reset value at the end."""
    for first in range(0, 80, 2):
        second = first + 1
        reset_core(case)
        for low, high in ((0x155, 0x0AA), (0x0AA, 0x155)):
            case.set_quota(first, low)
            case.set_quota(second, high)
            case.read(QUOTA + 4 * first)
            case.read(QUOTA + 4 * second)
        for client in (first, second):
            reset_core(case)
            case.set_quota(client, 0x200)
            case.set_quota(client, 0x7FF if client % 2 else 0x3FF, refused=True)
            case.read(QUOTA + 4 * client)
    reset_core(case)


def reset_core(case):
    case.sync()
    case.reset_assert()
    case.idle(6)
    case.reset_release()
    case.sync()


def select_flag_sweep(case, deep, shallow, cycles, rng, rewrite=False):
    """Fills the buffer with cells of the deep clients and then sends and
    requests cells of random clients. A deep client is requested only while
    the buffer is nearly full, so that the rows of every bank up to the fill
    level are freed and taken again, each time with a select flag of 0 or 1
    that a claim follows. A shallow client holds few cells and often none,
    so that its queue is often one cell deep and its tail often a freed cell.
    The quotas add up to less than the credit cap, so that the credits of
    each client are exact, and every quota is as before at the end. With
    rewrite, every quota is written again with its value during the traffic,
    where the client's own credits and cells meet the write."""
    m = case.model
    before = list(m.quota)
    clients = list(deep) + list(shallow)
    quotas = {client: 4 for client in shallow}
    for client in deep:
        quotas[client] = (m.cap - 16 - 4 * len(shallow)) // len(deep)
    fill = sum(quotas[client] - 2 for client in deep) - 16
    targets = {client: quotas.get(client, 0) for client in range(80)}
    lowered = [client for client in range(80) if targets[client] < m.quota[client]]
    for client in lowered:
        case.set_quota(client, targets[client])
    case.sync()

    # the clients with lowered quotas spend what they hold, so that the raises fit
    send_round_robin(case, {client: m.upstream[client] for client in lowered})
    case.drain()
    request_round_robin(case, {client: len(m.queue[client]) for client in lowered})
    for client in range(80):
        if targets[client] > m.quota[client]:
            case.set_quota(client, targets[client])
    case.sync()

    if rewrite:
        start = case.clk_mark()
        case.ahb_wait_clk(start)
        for client in range(80):
            case.set_quota(client, quotas.get(client, 0))
        rewritten = case.ahb_mark()
    full = 0
    for _ in range(cycles):
        stored = sum(len(m.queue[client]) for client in deep)
        full += stored >= fill
        ready = [client for client in deep if m.upstream[client] >= 2]
        ready += [client for client in shallow if m.upstream[client] >= 3]
        waiting = [client for client in shallow if m.queue[client]]
        if stored >= fill:
            waiting += [client for client in deep if len(m.queue[client]) >= 3]
        cell = rng.choice(ready) if ready else None
        slot = (rng.choice(waiting), 0) if waiting else None
        case.cycle(cell=cell, slot=slot)
    if full < cycles // 2:
        raise ValueError(f"{case.name}: the sweep held {fill} cells in only {full} cycles")
    if rewrite:
        case.clk_wait_ahb(rewritten)

    # everything out, and the credits still held spent
    for client in clients:
        case.set_quota(client, 0)
    case.sync()
    empty_queues(case, {client: (client, 0) for client in clients})
    case.settle()
    send_round_robin(case, {client: m.upstream[client] for client in clients})
    empty_queues(case, {client: (client, 0) for client in clients})
    configure(case, {client: before[client] for client in range(80)})
    case.check_credits()
    case.sync()


def send_round_robin(case, counts):
    left = dict(counts)
    while any(left.values()):
        for client in sorted(left):
            if left[client]:
                case.cycle(cell=client)
                left[client] -= 1


def request_round_robin(case, counts):
    """Requests each client's cells through its own slot of calendar A."""
    left = dict(counts)
    while any(left.values()):
        for client in sorted(left):
            if left[client]:
                case.cycle(slot=(client, 0))
                left[client] -= 1


def calendar():
    case = Case("calendar", "calendars A and B, switching and entries rewritten in use")
    rng = random.Random(5)
    cal_a = {s: s % 5 for s in range(10)}
    cal_b = {s: 5 + s % 5 for s in range(10)}
    configure(case, {c: 16 for c in range(10)}, cal_a=cal_a, cal_b=cal_b)

    # requests switch between the calendars, with unassigned slots among them
    for k in range(600):
        cell = rng.randrange(10) if rng.random() < 0.5 else None
        if cell is not None and not has_credit(case, cell):
            cell = None
        slot = None
        if rng.random() < 0.9:
            slot = (rng.randrange(12) if rng.random() < 0.9 else rng.randrange(12, SLOTS),
                    rng.randrange(2))
        case.cycle(cell=cell, slot=slot)
    empty_queues(case, {c: (c, 0) if c < 5 else (c - 5, 1) for c in range(10)})
    case.settle()
    case.check_credits(clients=range(10))

    # CAL_A[3] moves from client 3 to client 7 while slot 3 is requested
    case.sync()
    start = case.clk_mark()
    case.ahb_wait_clk(start)
    case.write(CAL_A + 4 * 3, 7, apply=False)
    done = case.ahb_mark()
    for k in range(200):
        busy = [c for c in (0, 1, 2, 4) if has_credit(case, c)]
        cell = busy[k % len(busy)] if k % 2 == 0 and busy else None
        if k % 4 == 1:
            slot = (3, 0)
            either = 7
        else:
            slot = (rng.choice([0, 1, 2, 4, 5, 6, 9]), 0)
            either = None
        case.cycle(cell=cell, slot=slot, either=either)
    case.clk_wait_ahb(done)
    case.model.write_reg(CAL_A + 4 * 3, 7)
    for k in range(40):
        case.cycle(cell=7 if k < 5 else None, slot=(3, 0) if k >= 6 else None)
    case.sync()

    # calendar B is rewritten while calendar A carries the traffic, then taken over
    start = case.clk_mark()
    case.ahb_wait_clk(start)
    for slot in range(10):
        case.write(CAL_B + 4 * slot, 9 - slot)
    done = case.ahb_mark()
    for k in range(400):
        client = k % 5
        case.cycle(cell=client if has_credit(case, client) else None,
                   slot=((k - 2) % 10, 0) if k >= 2 else None)
    case.clk_wait_ahb(done)
    for k in range(300):
        client = 9 - (k + 1) % 10
        case.cycle(cell=client if has_credit(case, client) and k < 280 else None,
                   slot=(k % 10, 1))
    empty_queues(case, {c: (9 - c, 1) for c in range(10)})
    case.settle()
    case.check_credits(clients=range(10))
    case.sync()
    for slot in range(10):
        case.read(CAL_A + 4 * slot)
        case.read(CAL_B + 4 * slot)
    case.read(BAD_SLOT)
    case.sync()
    return case


def ecc():
    case = Case("ecc", "single and double errors by injection, counters and status")
    configure(case, {c: 8 for c in range(8)}, cal_a={s: s for s in range(8)})

    # one cell of each client, each injected; first cells go to bank client mod 4
    plan = [(0, 0, False), (1, 3, False), (2, 7, True), (3, 5, True),
            (4, 2, False), (5, 6, True), (6, 1, False), (7, 4, True)]
    for client, lane, double in plan:
        value = 1 | (int(double) << 1) | (lane << 4)
        case.write(ECC_INJECT, value)
        case.read(ECC_INJECT)
        case.sync()
        case.cycle(cell=client)
        case.sync()
        case.read(ECC_INJECT, mask=0x1)

    # a dropped cell takes the error and disarms the register
    case.write(ECC_INJECT, 0x23)
    case.sync()
    case.cycle(cell=120)
    case.idle(3)
    case.cycle(cell=0)
    case.sync()
    case.read(ECC_INJECT, mask=0x1)

    # clean second cells, then everything out
    for client in range(8):
        case.cycle(cell=client)
    case.drain()
    for k in range(8):
        case.cycle(slot=(k, 0))
    case.idle(8)
    for k in range(16):
        case.cycle(slot=(k % 8, 0))
    case.settle()
    case.check_credits(clients=range(8))
    case.sync()
    read_counters(case, COUNTERS)
    case.read(STATUS)

    # status bits clear by writing ones, counters by any write
    case.write(STATUS, 0x5)
    case.read(STATUS)
    case.write(STATUS, 0xF0)
    case.read(STATUS)
    case.write(ECC_CORRECTED, 0x1234)
    case.write(ECC_UNCORRECTABLE + 8, 0)
    read_counters(case, COUNTERS[4:])
    case.write(STATUS, 0xF)
    case.read(STATUS)
    case.write(ECC_INJECT, 0x72)
    case.read(ECC_INJECT)
    case.write(ECC_INJECT, 0)
    case.sync()

    # the macros store a single error at every bit of every lane's code word
    for addr in COUNTERS[4:]:
        case.write(addr, 0)
    case.sync()
    for lane in range(8):
        stored_errors(case, [[(lane, bit)] for bit in range(72)], corrected=range(4))

    # double errors in every lane: two data bits, a data and a check bit, two check bits
    rng = random.Random(7)
    for lane in range(8):
        pairs = []
        for first, second in [(64, 64)] * 3 + [(64, 8)] * 3 + [(8, 8)] * 2:
            while True:
                a = rng.randrange(first) + (0 if first == 64 else 64)
                b = rng.randrange(second) + (0 if second == 64 else 64)
                if a != b:
                    break
            pairs.append([(lane, a), (lane, b)])
        stored_errors(case, pairs, uncorrectable=range(4))

    # errors in several lanes of one cell: singles are corrected, and one
    # uncorrectable lane makes the cell uncorrectable beside a corrected one
    mixed = []
    for lane in range(8):
        other = (lane + 3) % 8
        mixed.append([(lane, rng.randrange(72)), (other, rng.randrange(72))])
        mixed.append([(lane, rng.randrange(64)), (lane, 64 + rng.randrange(8)), (other, rng.randrange(64))])
        mixed.append([(lane, 64 + lane), ((lane + 1) % 8, 71 - lane), ((lane + 2) % 8, 8 * lane)])
    stored_errors(case, mixed, corrected=range(4), uncorrectable=range(4))
    return case


def stored_errors(case, faults, corrected=(), uncorrectable=()):
    """Sends one cell of clients 0 to 7 in turn for each entry of faults and
    requests it two cycles later, then reads the error counters and status and
    clears them. The banks given must have counted."""
    sent = {}
    items = list(faults)
    cycle = 0
    turn = 0
    while items or sent:
        client = None
        if items and has_credit(case, turn % 8):
            client = turn % 8
            turn += 1
        request = sent.pop(cycle - 2, None)
        case.cycle(cell=client, faults=items.pop(0) if client is not None else None,
                   slot=(request, 0) if request is not None else None)
        if client is not None:
            sent[cycle] = client
        cycle += 1
    case.sync()
    counters = case.model.counters
    for bank in corrected:
        if counters[f"ecc_corrected_{bank}"] == 0:
            raise ValueError(f"{case.name}: no corrected cell in bank {bank}")
    for bank in uncorrectable:
        if counters[f"ecc_uncorrectable_{bank}"] == 0:
            raise ValueError(f"{case.name}: no uncorrectable cell in bank {bank}")
    read_counters(case, COUNTERS[4:])
    case.read(STATUS)
    for addr in COUNTERS[4:]:
        case.write(addr, 0)
    case.write(STATUS, 0xF)
    case.read(STATUS)
    case.sync()


def ahb():
    case = Case("ahb", "AHB-Lite transfers: sizes, alignment, decoding, wait states and handshakes")
    case.read(INFO)
    case.read(INFO | 0xFFFFF000)

    # sizes and alignment
    for size in (0, 1, 3):
        case.xfer(QUOTA + 4, write=1, size=size, wdata=9, resp=RESP_ERROR)
        case.xfer(INFO, write=0, size=size, resp=RESP_ERROR)
    for offset in (1, 2, 3):
        case.xfer(QUOTA + 4 + offset, write=1, wdata=9, resp=RESP_ERROR)
        case.xfer(INFO + offset, write=0, resp=RESP_ERROR)
    case.read(QUOTA + 4)

    # addresses outside the map
    for addr in (CAL_A + 4 * 80, CAL_A + 0x1FC, CAL_B + 4 * 80, QUOTA + 4 * 80, QUOTA + 0x1FC,
                 OCCUPANCY + 4 * 80, 0x830, 0x850, 0xA00, 0xFFC):
        case.xfer(addr, write=1, wdata=0x7, resp=RESP_ERROR)
        case.xfer(addr, write=0, resp=RESP_ERROR)

    # read-only registers take nothing
    for addr in (OCCUPANCY, OCCUPANCY + 4 * 79, INFO, TOTAL):
        case.xfer(addr, write=1, wdata=0xFFFFFFFF, resp=RESP_ERROR)
        case.read(addr)

    # every register kind written and read back, bits outside the fields ignored
    case.write(CAL_A + 4 * 79, 0xFFFFFF85)
    case.read(CAL_A + 4 * 79)
    case.write(CAL_B, 0x12345601)
    case.read(CAL_B)
    case.write(QUOTA + 4 * 79, 0xFFFFF805)
    case.read(QUOTA + 4 * 79)
    case.set_quota(79, 0xFFFFFC05, refused=True)
    case.read(QUOTA + 4 * 79)
    case.write(ECC_INJECT, 0xFFFFFF7C)
    case.read(ECC_INJECT)
    case.write(ECC_INJECT, 0)
    case.read(ECC_INJECT)

    # back-to-back transfers
    for k in range(6):
        case.write(CAL_A + 4 * (40 + k), 10 + k, back_to_back=1)
    for k in range(6):
        case.read(CAL_A + 4 * (40 + k), back_to_back=1)

    # a burst is a series of single transfers
    for k in range(4):
        case.write(CAL_B + 4 * (20 + k), 30 + k, trans=HTRANS_NONSEQ if k == 0 else HTRANS_SEQ,
                   burst=3, back_to_back=1, prot=k, lock=k & 1)
    for k in range(4):
        case.read(CAL_B + 4 * (20 + k), trans=HTRANS_NONSEQ if k == 0 else HTRANS_SEQ, burst=1,
                  back_to_back=1)

    # IDLE and BUSY start nothing; an error is followed at once by a good transfer
    case.xfer(QUOTA + 8, write=1, wdata=5, trans=HTRANS_IDLE, back_to_back=1)
    case.xfer(QUOTA + 8, write=1, wdata=6, trans=HTRANS_BUSY, back_to_back=1)
    case.xfer(QUOTA + 8, write=1, wdata=7, sel=0, back_to_back=1)
    case.read(QUOTA + 8)
    case.xfer(0xA00, write=0, resp=RESP_ERROR, back_to_back=1)
    case.read(CAL_A + 4 * 40, back_to_back=1)
    case.xfer(0x3, write=1, wdata=1, resp=RESP_ERROR, back_to_back=1)
    case.xfer(INFO, write=1, wdata=1, resp=RESP_ERROR, back_to_back=1)
    case.read(CAL_A, back_to_back=1)

    # another slave holds hready low while this slave's address phase waits
    for waits in (1, 3, 7):
        case.xfer(0x40000000, write=1, wdata=0xDEAD, sel=0, other_wait=waits, back_to_back=1)
        case.write(CAL_A + 4 * 50, waits, back_to_back=1)
        case.read(CAL_A + 4 * 50, back_to_back=1)
    case.xfer(0x40000000, write=0, sel=0, other_wait=5, back_to_back=1)
    case.xfer(0xA04, write=0, resp=RESP_ERROR, back_to_back=1)

    # counters clear on any write
    case.read(BAD_SLOT)
    case.write(BAD_SLOT, 0x5555)
    case.read(BAD_SLOT)
    case.sync()

    # bad-slot requests count while the counter is read and cleared
    start = case.clk_mark()
    case.ahb_wait_clk(start)
    for k in range(6):
        case.ahb_idle(12 + 4 * k)
        case.xfer(BAD_SLOT, write=0, check=CHECK_BAD_SLOT_RANGE)
        case.write(BAD_SLOT, 0, apply=False, back_to_back=k % 2)
        case.xfer(BAD_SLOT, write=0, check=CHECK_BAD_SLOT_RANGE, back_to_back=1)
    done = case.ahb_mark()
    for k in range(700):
        case.cycle(slot=(80 + k % 48, k % 2) if k % 3 else None)
    case.clk_wait_ahb(done)
    case.sync()
    case.xfer(BAD_SLOT, write=0, check=CHECK_BAD_SLOT_RANGE)
    case.write(BAD_SLOT, 0)
    case.read(BAD_SLOT)
    case.sync()
    return case


def bad_ids():
    case = Case("bad_ids", "client numbers, slot numbers and calendar entries out of range")
    configure(case, {c: 4 for c in (0, 79)}, cal_a={0: 0, 1: 79, 2: 80, 3: 100, 4: 0x7E},
              cal_b={79: 79})

    # cells of clients at or above NUM_CLIENTS take no credit
    for client in (80, 81, 99, 126, 127, 0, 79):
        case.cycle(cell=client)
    case.idle(2)
    for slot in (0, 1, 2, 3, 4, 5, 79):
        case.cycle(slot=(slot, 0))
    for slot in (79, 80, 81, 100, 127, 0):
        case.cycle(slot=(slot, 1))
    for slot in (80, 127):
        case.cycle(cell=127, slot=(slot, 0))
    case.settle()
    case.check_credits(clients=[0, 79])
    case.sync()
    read_counters(case, [DROP_BAD_CLIENT, DROP_NO_CREDIT, BAD_SLOT])
    read_occupancy(case, [0, 79])
    for addr in (QUOTA + 4 * 80, QUOTA + 4 * 127, OCCUPANCY + 4 * 80, OCCUPANCY + 4 * 127):
        case.xfer(addr, write=0, resp=RESP_ERROR)
        case.xfer(addr, write=1, wdata=3, resp=RESP_ERROR)
    case.sync()
    bridge_counterexamples(case)
    for path in sorted(glob.glob(os.path.join(TRACES, "model_*.txt"))):
        if not os.path.basename(path).startswith("model_bridge_"):
            queue_counterexample(case, path)
    return case


def read_trace(path):
    """Rows of (cycle, west client, east client) of a queue model trace, and
    whether the trace has east requests at all."""
    rows = []
    columns = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "cycle":
            columns = words
            continue
        values = [None if word == "-" else int(word) for word in words]
        row = dict(zip(columns, values))
        rows.append((row["cycle"], row.get("west"), row.get("east")))
    return rows, "east" in columns


def queue_counterexample(case, path):
    """Plays a counterexample of the queue pipeline model cycle by cycle."""
    rows, requests = read_trace(path)
    if not requests:
        # credits paid while cells are in their write cycle; every quota is 0
        # here, as after a core reset
        case.sync()
        case.set_quota(0, 3)
        case.set_quota(1, 3)
        for _, west, _ in rows:
            case.cycle(cell=west, wait_credit=True)
        for client in (0, 1, 1):
            case.cycle(cell=client, wait_credit=True)
        case.sync()
        case.settle()
        case.check_credits(clients=[0, 1])
        case.sync()
        read_occupancy(case, [0, 1])
        configure(case, cal_a={0: 0, 1: 1})
        empty_queues(case, {0: (0, 0), 1: (1, 0)})
        case.settle()
        case.check_credits(clients=[0, 1])
        return
    configure(case, {0: 3, 1: 2}, cal_a={0: 0, 1: 1})
    first = rows[0][0]
    cycle = first
    for row_cycle, west, east in rows:
        case.idle(row_cycle - cycle)
        case.cycle(cell=west, slot=(east, 0) if east is not None else None)
        cycle = row_cycle + 1
    empty_queues(case, {0: (0, 0), 1: (1, 0)})
    case.settle()
    case.check_credits(clients=[0, 1])


def bridge_counterexamples(case):
    """The two counterexamples of the register bridge model."""
    # a write in the bridge, possibly applied, cut by a core reset at several points
    for delay in (4, 10, 15, 20):
        started = case.ahb_mark()
        case.write(CAL_A + 4 * 20, 0x3C, apply=False, resp=RESP_EITHER, error_waits=1, max_wait=60)
        case.ahb_op(AHB_WAIT_CORE_RESET)
        case.ahb_op(AHB_WAIT_CORE_RELEASE)
        case.ahb_idle(4)
        case.read(CAL_A + 4 * 20, max_wait=40)
        case.clk_wait_ahb(started)
        case.idle(delay)
        case.reset_assert()
        case.idle(8)
        case.reset_release()
        case.sync()

    # a read in the bridge and the shortest core reset allowed, two hclk cycles
    for delay in (1, 4):
        case.set_quota(9, 5)
        case.sync()
        case.settle()
        started = case.ahb_mark()
        case.read(QUOTA + 4 * 9, resp=RESP_EITHER, error_waits=1, max_wait=60)
        case.ahb_op(AHB_WAIT_CORE_RESET)
        case.ahb_op(AHB_WAIT_CORE_RELEASE)
        first = case.new_record()
        case.xfer(QUOTA + 4 * 9, write=0, resp=RESP_EITHER, record=first, error_waits=1, max_wait=40)
        case.read(QUOTA + 4 * 9, expect=0, back_to_back=1, max_wait=40)
        case.read(INFO, back_to_back=1)
        case.clk_wait_ahb(started)
        case.idle(delay)
        case.reset_assert()
        case.idle(7)
        case.reset_release()
        case.sync()
        case.check_credits(clients=[9])


def collide(case, client, slot, offset):
    """The interface's same-cycle cases on one client; offset moves the later
    requests so that every client sees a different spacing."""
    # a lone cell whose successor takes candidate B, twice, so that both cells of
    # the client's reserved pair hold the lone cell once
    for _ in range(2):
        one_cell_b(case, client, slot)

    # enqueue and dequeue in the same cycle on an empty queue, then a later request
    case.cycle(cell=client, slot=slot)
    case.idle(1 + offset)
    case.cycle(slot=slot)
    case.drain()

    # the only cell dequeued while a cell arrives in the same cycle, and in the next
    for late in (0, 1):
        case.cycle(cell=client)
        case.idle(3)
        case.cycle(cell=client if late == 0 else None, slot=slot)
        case.cycle(cell=client if late == 1 else None, slot=slot)
        case.idle(offset)
        case.cycle(slot=slot)
        case.cycle(slot=slot)
        case.drain()

    # two cells; the second claim meets the first one's head write-back and a
    # cell written into the emptied queue in that cycle
    case.cycle(cell=client)
    case.cycle(cell=client)
    case.idle(3)
    case.cycle(slot=slot)
    case.idle(1)
    case.cycle(cell=client, slot=slot)
    case.cycle(slot=slot)
    case.cycle(slot=slot)
    case.drain()

    # a claim that leaves one cell meets an enqueue whose write takes candidate B,
    # so that the tail's select flag is 1; a few cells through the queue first
    # move the reserved pair until the model finds that conflict
    fillers, per, depth = 0, 1, 3
    for depth, per, fillers in [(d, p, f) for d in (3, 4) for p in (1, 2) for f in range(6)]:
        late = select_flag_pattern(copy.deepcopy(case.model), client, slot, fillers, per, depth)
        if late and late[0].candidate == "B":
            break
    for _ in range(fillers):
        for _ in range(per):
            case.cycle(cell=client)
        case.idle(3)
        for _ in range(per):
            case.cycle(slot=slot)
        case.idle(8)
    for _ in range(depth):
        case.cycle(cell=client)
    case.idle(3)
    for _ in range(depth - 2):
        case.cycle(slot=slot)
    case.cycle(cell=client, slot=slot)
    case.idle(3)
    for _ in range(3):
        case.cycle(slot=slot)
        case.idle(3)
    case.drain()

    # a deep queue read on consecutive cycles and refilled while it empties
    for k in range(4):
        case.cycle(cell=client)
    case.idle(2)
    for k in range(7):
        case.cycle(cell=client if k in (2, 3 + offset) else None, slot=slot)
    empty_queues(case, {client: slot})


def one_cell_b(case, client, slot):
    """X is alone in the queue when its successor Y arrives. Another client's
    claim reads the bank of X's candidate A in Y's write cycle, so Y is written
    into candidate B and the flag written for X alone decides where Y is read.
    That client then links a cell into candidate A, so that the last flag
    write before X's claim is a 0. The claim that reads the bank takes the
    other client's first or second cell, whichever lies in that bank."""
    if case.model.queue[client]:
        raise ValueError(f"{case.name}: client {client} is not empty")
    for other in sorted(range(80), key=lambda c: (c - client) % 80)[1:]:
        if case.model.queue[other]:
            continue
        other_slot = (other, 0)
        for leading in (1, 2):
            plan = [(other, None), (other, None), (client, None), (None, None),
                    (None, other_slot if leading == 2 else None), (None, other_slot),
                    (client, None), (other, None), (other if leading == 2 else None, slot),
                    (None, slot), (None, other_slot), (None, other_slot)]
            if linked_into_b(case.model, client, other, plan):
                break
        else:
            continue
        break
    else:
        raise ValueError(f"{case.name}: no client blocks candidate A of client {client}")
    for cell, request in plan:
        case.cycle(cell=cell, slot=request)
    case.drain()


def linked_into_b(model, client, other, plan):
    """Steps a copy of the model through the plan: true when the client's
    second cell takes candidate B and the other client's last cell is linked
    behind a stored cell through candidate A."""
    trial = copy.deepcopy(model)
    seen = {}
    linked_behind = {}
    for index, (cell, request) in enumerate(plan):
        pins = None
        if cell is not None:
            if trial.upstream[cell] < 1:
                return False
            pins = (cell, 0xFFFF00 + index)
            trial.upstream[cell] -= 1
        trial.step(pins, request)
        for owner in (client, other):
            for position, stored in enumerate(trial.queue[owner]):
                if stored.tag >= 0xFFFF00 and stored.tag not in seen:
                    seen[stored.tag] = stored
                    linked_behind[stored.tag] = position > 0
    mine = [seen[t] for t in sorted(seen) if seen[t].client == client]
    others = [t for t in sorted(seen) if seen[t].client == other]
    return len(mine) == 2 and mine[0].candidate is not None and mine[1].candidate == "B" \
        and linked_behind[mine[1].tag] and others and seen[others[-1]].candidate == "A" \
        and linked_behind[others[-1]]


def select_flag_pattern(model, client, slot, fillers, per, depth):
    """Steps a model through the pattern below; returns the cell written in
    the cycle of a claim that leaves one cell behind."""
    steps = []
    for _ in range(fillers):
        steps += [("cell", None)] * per + [(None, None)] * 3 + [(None, slot)] * per + [(None, None)] * 8
    steps += [("cell", None)] * depth + [(None, None)] * 3 + [(None, slot)] * (depth - 2) + [("late", slot)]
    late = None
    for cell, request in steps:
        pins = None
        if cell is not None:
            pins = (client, 0xFFFF00 + len(model.cells_on_pins))
        model.step(pins, request)
        if cell == "late":
            late = pins[1]
    for _ in range(4):
        model.step()
    return [c for c in model.queue[client] if c.tag == late]


def collisions():
    case = Case("collisions", "requests that meet on one client, counter or register", credit_delay=2)
    configure(case, {c: 6 for c in range(80)},
              cal_a={s: s for s in range(SLOTS)}, cal_b={s: 79 - s for s in range(SLOTS)})

    for client in range(80):
        collide(case, client, (client, 0) if client % 2 else (79 - client, 1), client % 4)
    case.settle()
    case.check_credits()

    # seeded traffic on eight clients through both calendars
    rng = random.Random(11)
    for k in range(1500):
        cell = rng.randrange(8) if rng.random() < 0.7 else None
        if cell is not None and not has_credit(case, cell):
            cell = None
        slot = None
        if rng.random() < 0.75:
            client = rng.randrange(8)
            slot = (client, 0) if rng.random() < 0.5 else (79 - client, 1)
        case.cycle(cell=cell, slot=slot)
    empty_queues(case, {c: (c, 0) for c in range(8)})
    case.settle()
    case.check_credits()

    # a quota rewritten while cells of its client arrive
    case.sync()
    start = case.clk_mark()
    case.ahb_wait_clk(start)
    for value in (30, 20, 35, 40):
        case.set_quota(3, value)
    done = case.ahb_mark()
    for k in range(400):
        cell = 3 if k % 3 == 0 and k < 380 and case.model.upstream[3] > 8 else None
        case.cycle(cell=cell, slot=(3, 0) if k % 3 == 1 else None)
    case.clk_wait_ahb(done)
    case.settle()
    case.check_credits()

    # an injection meets a write of the injection register
    case.sync()
    for delay in range(0, 30, 2):
        case.write(ECC_INJECT, 0x13 | 0x02, apply=False)
        case.read(ECC_INJECT, expect=0x13, mask=0x73)
        case.model.write_reg(ECC_INJECT, 0)
        middle = case.ahb_mark()
        case.write(ECC_INJECT, 0x63, apply=False)
        written = case.ahb_mark()
        case.clk_wait_ahb(middle)
        case.idle(delay)
        case.cycle(cell=0)
        case.idle(4)
        case.clk_wait_ahb(written)
        case.idle(4)
        case.cycle(cell=0)
        case.idle(4)
        case.cycle(slot=(0, 0), inject=("either", 1, 6))
        case.cycle(slot=(0, 0), inject=("after", 6))
        case.sync()
        case.read(ECC_INJECT, mask=0x1, expect=0)
    case.settle()
    case.check_credits()
    case.sync()
    for addr in COUNTERS[4:]:
        case.write(addr, 0)
    case.write(STATUS, 0xF)
    read_counters(case, COUNTERS)
    case.read(STATUS)
    case.sync()
    return case


def quota_hog(clients=80):
    """Client 1 has no slot, so its cells never leave, and it asks for all the
    quota that client 0 leaves and then more. Client 0 owns every slot of
    calendar A, which is requested at random in every cycle, and must keep
    its full rate of one cell in every cycle."""
    suffix = "" if clients == 80 else f"_{clients}"
    case = Case("quota_hog" + suffix, f"a client without a slot asks for more quota than the cap leaves, "
                f"{clients} clients", num_clients=clients)
    m = case.model
    owner, hog = 0, 1
    case.read(INFO)
    for slot in range(SLOTS):
        case.write(CAL_A + 4 * slot, owner)
    case.set_quota(owner, 16)
    largest = m.cap - 16
    case.set_quota(hog, largest + 1, refused=True)
    case.read(QUOTA + 4 * hog)
    case.set_quota(hog, largest)
    case.set_quota(hog, 2047, refused=True)
    case.read(QUOTA + 4 * hog)
    case.read(QUOTA + 4 * owner)
    case.sync()

    # the hog fills its quota within about twice its size in cycles; the window follows
    case.free(3000, senders=(owner, hog), owner=owner)
    case.window(True)
    case.free(5000, senders=(owner, hog), owner=owner)
    case.window(False, least=5000)
    settle_free(case)
    for client in (owner, hog):
        case.xfer(OCCUPANCY + 4 * client, write=0, check=CHECK_OCCUPANCY)
    case.xfer(TOTAL, write=0, check=CHECK_TOTAL)
    read_counters(case, [DROP_NO_CREDIT, DROP_NO_BUFFER])
    case.read(QUOTA + 4 * hog)
    case.sync()
    return case


def quota_held(clients=80):
    """Every client asks for the same quota, more than the cap allows in all.
    Client c owns slot s of calendar A when c = s mod 10, and the slots are
    requested in turn. The upstream sends cells of clients 0 to 9 alone and
    holds the credits of every other client, whose quotas are later written to
    0. Each of clients 0 to 9 with a quota must be answered with a cell on
    every request."""
    suffix = "" if clients == 80 else f"_{clients}"
    # the clients from 10 up must be able to hold the whole cap: 70 x 15 at 80 clients, 6 x 128 at 16
    quota = 15 if clients == 80 else 128
    case = Case("quota_held" + suffix, f"credits held by the upstream for clients without traffic, "
                f"{clients} clients", num_clients=clients)
    m = case.model
    case.read(INFO)
    for slot in range(SLOTS):
        case.write(CAL_A + 4 * slot, slot % 10)
    for client in range(clients):
        case.set_quota(client, quota, refused=None)
    if sum(m.quota) != quota * len([c for c in range(clients) if m.quota[c]]) or m.quota[-1] != 0:
        raise ValueError(f"{case.name}: every write should be taken until the cap is reached")
    for client in range(clients):
        case.read(QUOTA + 4 * client)
    case.sync()
    owners = [client for client in range(10) if m.quota[client]]

    traffic = dict(senders=(0, 9), turn=True, modulus=10)
    case.free(5000, **traffic)
    start = case.clk_mark()
    case.ahb_wait_clk(start)
    for client in range(10, clients):
        case.set_quota(client, 0)
    written = case.ahb_mark()
    case.free(2000, **traffic)
    case.clk_wait_ahb(written)
    case.window(True)
    case.free(5000, **traffic)
    case.window(False, least=5000 * len(owners) // 10)
    settle_free(case)
    for client in (0, 9, 10, clients - 1):
        case.xfer(OCCUPANCY + 4 * client, write=0, check=CHECK_OCCUPANCY)
    case.xfer(TOTAL, write=0, check=CHECK_TOTAL)
    read_counters(case, [DROP_NO_CREDIT, DROP_NO_BUFFER])
    for client in range(clients):
        case.read(QUOTA + 4 * client)
    case.sync()
    return case


def quota_move(clients=80):
    """Client 0 owns every slot of calendar A, which is requested at random in
    every cycle, and sends a cell whenever it holds a credit. At full rate it
    is owed the three credits of the credit pipeline, so a quota lowered by 3
    lands when it holds exactly the new quota, and the two credits granted on
    the old quota reach the credit port in the next two cycles beside claims
    of its cells. Rounds first lower its quota by 1 to 5 and raise it back, at
    landings a few hclk cycles apart, after idle cycles in which it is paid in
    full. Client 1 is then given the rest of the cap, which must be taken,
    since no client holds above its quota, and holds it in credits that its
    upstream never spends. Its quota is then moved to client 2, whose upstream
    keeps whatever it is paid. The raise must be refused while client 1 still
    holds its credits, and client 0 must keep its full rate of one cell in
    every cycle."""
    suffix = "" if clients == 80 else f"_{clients}"
    case = Case("quota_move" + suffix, f"quota moved away from a client whose upstream keeps its credits, "
                f"{clients} clients", num_clients=clients)
    m = case.model
    owner, first, second = 0, 1, 2
    moved = m.cap - 16
    case.read(INFO)
    for slot in range(SLOTS):
        case.write(CAL_A + 4 * slot, owner)
    case.set_quota(owner, 16)
    case.sync()
    case.settle()
    case.check_credits(clients=(owner, first, second))

    # the owner at full rate, its quota lowered and raised in each round
    traffic = dict(senders=(owner, owner), owner=owner)
    for cut in range(1, 6):
        for gap in range(4):
            case.idle(24)
            start = case.clk_mark()
            case.ahb_wait_clk(start)
            case.ahb_idle(gap)
            case.set_quota(owner, 16 - cut)
            case.set_quota(owner, 16)
            written = case.ahb_mark()
            case.free(120, **traffic)
            case.clk_wait_ahb(written)
    settle_free(case)
    case.xfer(OCCUPANCY + 4 * owner, write=0, check=CHECK_OCCUPANCY)
    case.xfer(TOTAL, write=0, check=CHECK_TOTAL)

    # a miscounted excess shows as a refusal of the largest raise that fits
    case.set_quota(first, moved, refused=False)
    case.read(QUOTA + 4 * first)
    case.sync()
    settle_free(case)
    for client in (owner, first):
        case.xfer(OCCUPANCY + 4 * client, write=0, check=CHECK_OCCUPANCY)
    case.xfer(TOTAL, write=0, check=CHECK_TOTAL)
    case.sync()

    # the owner at full rate, then the move
    case.free(1000, **traffic)
    start = case.clk_mark()
    case.ahb_wait_clk(start)
    case.set_quota(first, 0)
    case.set_quota(second, moved, refused=True)
    case.read(QUOTA + 4 * second)
    written = case.ahb_mark()

    # a raise taken here would be paid out of the places that the owner frees within a few
    # hundred cycles, so the window starts well after the writes
    case.free(3000, **traffic)
    case.clk_wait_ahb(written)
    case.window(True)
    case.free(5000, **traffic)
    case.window(False, least=5000)
    settle_free(case)
    for client in (owner, first, second):
        case.xfer(OCCUPANCY + 4 * client, write=0, check=CHECK_OCCUPANCY)
    case.xfer(TOTAL, write=0, check=CHECK_TOTAL)
    read_counters(case, [DROP_NO_CREDIT, DROP_NO_BUFFER])
    for client in (owner, first, second):
        case.read(QUOTA + 4 * client)
    case.sync()
    return case


def settle_free(case):
    """After free traffic: the pipeline drains and the credits stop."""
    case.idle(12)
    case.clk_op(CLK_CREDIT_QUIET, 64)
    case.sync()


def reset_release(hold=False):
    """A cell and a slot request on the pins in the first cycle in which the
    init outputs are low, after core resets whose release is sampled at several
    points of the hclk period. With hold, the first stage of the core reset
    synchronizer misses the first edge, as after a metastable sample, and the
    block must still take both."""
    name = "reset_release_held" if hold else "reset_release"
    case = Case(name, "cell and slot request in the first cycle after a core reset" +
                (", first synchronizer stage held" if hold else ""))
    configure(case, {0: 4, 1: 4}, cal_a={0: 0, 1: 1})
    for delay in range(5):
        case.cycle(cell=0)
        case.cycle(cell=1, slot=(0, 0))
        case.idle(delay)
        case.reset_assert()
        case.idle(6)
        case.reset_release(hold=hold)
        case.cycle(cell=(0, case.next_tag()), cell_mode=CELL_NO_CREDIT, slot=(0, 0))
        case.cycle(cell=(1, case.next_tag()), cell_mode=CELL_NO_CREDIT, slot=(90, 1))
        case.drain()
        case.sync()
        read_counters(case, [DROP_NO_CREDIT, BAD_SLOT])
        case.read(CAL_A)
        case.read(QUOTA)
        configure(case, {0: 4, 1: 4}, cal_a={0: 0, 1: 1})
    return case


RUNS = [workload, core_reset, fabric_reset, quotas, calendar, ecc, ahb, bad_ids, collisions]


def write_case(case, folder):
    clk, ahb_words = case.words()
    header = f"// generated by {COMMAND}: {case.title}\n"
    with open(os.path.join(folder, f"{case.name}.clk.hex"), "w") as out:
        out.write(header)
        out.writelines(f"{word:032x}\n" for word in clk)
    with open(os.path.join(folder, f"{case.name}.ahb.hex"), "w") as out:
        out.write(header)
        out.writelines(f"{word:064x}\n" for word in ahb_words)
    return len(clk), len(ahb_words)


# the fault runs, and the same at 16 clients for the build of that size; the held reset runs
# on RTL alone
FAULT_RUNS = [quota_hog, quota_held, quota_move, reset_release, lambda: reset_release(hold=True),
              lambda: quota_hog(16), lambda: quota_held(16), lambda: quota_move(16)]


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    for run in RUNS + FAULT_RUNS:
        case = run()
        clk, ahb_words = write_case(case, folder)
        print(f"{case.name}: {clk} clk words, {ahb_words} hclk words, "
              f"{case.model.cycle} modelled cycles")
    for path in sorted(glob.glob(os.path.join(TRACES, "model_*.txt"))):
        print(f"played in bad_ids: {os.path.basename(path)}")


if __name__ == "__main__":
    main()
