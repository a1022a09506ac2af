# ------------------------------------------------------------------
# cycle.py
# Cycle model of center, lane fronts, header slots and outputs
# ------------------------------------------------------------------
# The registers follow copy_scheduler.sv, copy_lane.sv, lane_output.sv and
# edit_fetch.sv for untunneled copies, with every cp_ready high and ample
# credits. Issue orders come in per packet and lane, so any row-order rule
# can be replayed here. With gather set, a lane issues no copy of a packet
# before all of that packet's rows in the lane have been read, except that
# with gather "early" row 0 may go as soon as it is read when it is sure to
# sort first (its queue's last copy was slot 0 of this lane). With
# oldest_first the bank reads the older of the two buffers' places first.
# With gather "ahead" no lane issues a packet's first copy before every
# row of that packet and of the next one is read in every lane, as the
# look-ahead search needs. sort_delay adds register stages between the
# last row read and the sorted issue.

import model

LANES = model.LANES


class Lane:
    def __init__(self, index, queues, places=4):
        self.index = index
        self.places = places
        self.front = []
        self.rotate = None
        self.finish = None
        self.run = False
        self.iss_ready = False
        self.skid = []
        self.full = False
        self.cp_valid = False
        self.held = None
        self.counts = [0] * queues
        self.done = set()
        self.slot_release = None
        self.lag_peak = 0

    # A copy is (packet, queue, seq, slot, last)
    def shown(self, copy, incoming):
        return copy[2] == self.counts[copy[1]] + (1 if copy[1] in incoming else 0)

    def step(self, arriving, peer_last, handoffs):
        push = self.run and self.finish is not None
        take_finish = self.run or self.finish is None
        take_rotate = take_finish or self.rotate is None

        # Slot release when the packet's last copy leaves the rotate stage
        release = None
        if self.rotate is not None and self.rotate[4] and take_finish:
            release = (self.rotate[0], self.rotate[3])

        # Output register and order check
        own_last = {self.held[1]} if self.cp_valid else set()
        if self.cp_valid:
            handoffs.append((self.index, self.held))
        incoming = peer_last | own_last
        load = (not self.full) or self.cp_valid
        beat = self.finish if push else None
        candidate = self.skid[0] if self.skid else beat
        present = candidate is not None
        occupancy = int(self.full) + len(self.skid)
        skid = self.skid + ([beat] if push else [])
        if load:
            full = present
            cp_valid = present and self.shown(candidate, incoming)
            held = candidate if present else self.held
            if present:
                skid = skid[1:]
        else:
            full = self.full
            held = self.held
            cp_valid = self.shown(held, incoming)
        run = occupancy + int(push) <= 2

        # Pipeline and front
        rotate = (self.front[0] if self.front else None) if take_rotate else self.rotate
        finish = self.rotate if take_finish else self.finish
        front = list(self.front)
        if take_rotate and front:
            front.pop(0)
        if arriving is not None:
            front.append(arriving)
        if len(front) > self.places:
            raise RuntimeError("issue into a full front, lane %d" % self.index)

        # Ready for the capture after next
        take_rotate_next = run or finish is None or rotate is None
        leave_next = bool(front) and take_rotate_next
        ready = len(front) + int(self.iss_ready) <= self.places - 1 + int(leave_next)

        for queue in own_last:
            self.counts[queue] += 1
        for queue in peer_last:
            self.counts[queue] += 1
        self.done = own_last
        self.front, self.rotate, self.finish = front, rotate, finish
        self.run, self.iss_ready = run, ready
        self.skid, self.full, self.cp_valid, self.held = skid, full, cp_valid, held
        self.slot_release = release
        self.lag_peak = max(self.lag_peak, len(front))


# ------------------------------------------------------------------
# Center
# ------------------------------------------------------------------

# Row 0 issued first whose queue had slot 0 of the same lane, or no copy,
# in the packet before sorts first under every slot-keyed rule.
def sure_first(orders, plan, packet, lane):
    if orders[packet][lane][0] != 0:
        return False
    queue = plan[packet][lane][0]
    if packet == 0:
        return True
    for other in range(LANES):
        if queue in plan[packet - 1][other]:
            return other == lane and plan[packet - 1][other].index(queue) == 0
    return True


def simulate(n, queues_a, queues_b, orders, packets=300, warm=40, measured=220,
             slots=3, places=4, front=4, header_gap=2, depth=3, gather=False,
             oldest_first=False, sort_delay=0, limit=100000):
    shares = (model.lane_queues(queues_a), model.lane_queues(queues_b))
    lanes = [Lane(lane, n, front) for lane in range(LANES)]

    # Issue lists per packet and lane, in the rule's order
    plan = []
    early = []
    for packet in range(packets):
        share = shares[packet % 2]
        plan.append([[share[lane][row] for row in orders[packet][lane]] for lane in range(LANES)])
        early.append([gather == "early" and sure_first(orders, plan, packet, lane) for lane in range(LANES)])

    issued = [0] * n
    allocated = 0
    advanced = 0
    stage = []
    stage_booked = 0
    written_out = False
    written = {}
    busy = [dict() for _ in range(LANES)]
    slot_of = {}
    staged = {}
    granted = [[0] * LANES for _ in range(packets)]
    last_grant = [None] * packets
    issue_reg = [None] * LANES
    first_beat = {}
    place_free = True
    tail_gap = 0
    stall_slot = 0
    rows = n // LANES
    allocated_at = {}
    reads = [dict() for _ in range(LANES)]
    booked = [[0, 0] for _ in range(LANES)]

    for cycle in range(limit):
        # Releases seen by the center this cycle
        for lane in lanes:
            if lane.slot_release is not None:
                packet, slot = lane.slot_release
                del busy[lane.index][slot]

        # Header stage: release, slot writes, landing
        # The released header is still the oldest in its release cycle, so
        # the next header's writes start one cycle later.
        stage_release = written_out
        if stage_release:
            staged[stage.pop(0)[0]] = cycle
            stage_booked -= 1
        oldest = stage[0] if stage and stage[0][1] <= cycle and not stage_release else None
        wrote_any = False
        if oldest is not None:
            packet = oldest[0]
            for lane in range(LANES):
                if (packet, lane) in written:
                    continue
                free = [slot for slot in range(slots) if slot not in busy[lane]]
                if free:
                    busy[lane][free[0]] = packet
                    slot_of[(packet, lane)] = free[0]
                    written[(packet, lane)] = cycle
                    wrote_any = True
                else:
                    stall_slot += 1
        written_out = oldest is not None and all((oldest[0], lane) in written for lane in range(LANES))

        # Entry of a packet every second cycle
        can_allocate = (cycle % header_gap == 0 and allocated < packets and place_free
                        and (stage_booked != 2 or stage_release))
        if can_allocate:
            allocated_at[allocated] = cycle
            stage.append((allocated, cycle + 3))
            stage_booked += 1
            allocated += 1

        # Edit fetch: one bank read a lane and cycle, the head packet's
        # buffer first, each buffer serving its own place before the place
        # two behind it. Buffer b holds the rows of packets of parity b.
        def unread(lane, packet):
            if packet >= allocated or allocated_at[packet] + 2 > cycle:
                return 0
            return rows - len(reads[lane].get(packet, ()))

        for lane in range(LANES):
            ready = []
            for buffer in (0, 1):
                own = advanced if advanced % 2 == buffer else advanced + 1
                place = own if unread(lane, own) else own + 2
                ready.append((booked[lane][buffer] < depth and unread(lane, place) > 0, place))
            bank = advanced % 2 if ready[advanced % 2][0] else 1 - advanced % 2
            if oldest_first and ready[0][0] and ready[1][0]:
                bank = 0 if ready[0][1] < ready[1][1] else 1
            if ready[bank][0]:
                reads[lane].setdefault(ready[bank][1], []).append(cycle)
                booked[lane][bank] += 1

        def fetched(lane, packet, count):
            done = reads[lane].get(packet, ())
            delay = sort_delay if gather and count == rows else 0
            return len(done) >= count and done[count - 1] <= cycle - 2 - delay

        # Grants: the issuing packet is the oldest with copies left, and it
        # may start only after every copy of the packet before it is granted
        # in an earlier cycle.
        grants = [None] * LANES
        head = advanced
        while head < packets and sum(granted[head]) == n:
            head += 1
        if head < packets and head < allocated and head <= advanced + 1:
            open_before = head > 0 and (last_grant[head - 1] is None or last_grant[head - 1] >= cycle)
            if not open_before:
                for lane in range(LANES):
                    index = granted[head][lane]
                    if index >= len(plan[head][lane]):
                        continue
                    when = written.get((head, lane))
                    if when is None or when >= cycle or not lanes[lane].iss_ready:
                        continue
                    need = index + 1 if not gather or (index == 0 and early[head][lane]) else rows
                    if not fetched(lane, head, need):
                        continue
                    if gather == "ahead" and sum(granted[head]) == 0:
                        later = [packet for packet in (head, head + 1) if packet < packets]
                        if not all(fetched(other, packet, rows) for other in range(LANES) for packet in later):
                            continue
                    queue = plan[head][lane][index]
                    last = index == len(plan[head][lane]) - 1
                    grants[lane] = (head, queue, issued[queue], slot_of[(head, lane)], last)
                    issued[queue] += 1
                    granted[head][lane] += 1
                    booked[lane][head % 2] -= 1
                if any(grant is not None for grant in grants):
                    if sum(granted[head]) == n:
                        last_grant[head] = cycle

        # Advance once the head packet is granted and its header staged
        while advanced < packets and sum(granted[advanced]) == n \
                and staged.get(advanced, cycle) < cycle and last_grant[advanced] <= cycle:
            advanced += 1
        place_free = allocated - advanced < places

        # Lanes, from this cycle's issue registers and done pulses
        peer = [lane.done for lane in lanes]
        handoffs = []
        for lane in lanes:
            peer_last = set()
            for other in range(LANES):
                if other != lane.index:
                    peer_last |= peer[other]
            lane.step(issue_reg[lane.index], peer_last, handoffs)
        issue_reg = grants

        for _, copy in handoffs:
            first_beat.setdefault(copy[0], cycle)
        if warm + measured in first_beat:
            break
    else:
        raise RuntimeError("no end of the window in %d cycles" % limit)

    window = first_beat[warm + measured] - first_beat[warm]
    lag = max(lane.lag_peak for lane in lanes)
    return n * measured / window, lag, stall_slot


# ------------------------------------------------------------------
# Order sequences from the rules
# ------------------------------------------------------------------

def rule_orders(n, queues_a, queues_b, rule, packets=300):
    trace = []
    model.rate(n, queues_a, queues_b, rule, packets=packets, warm=min(40, packets - 2), trace=trace)
    return trace


def search_orders(n, queues_a, queues_b, packets=300):
    import lookahead
    trace = []
    lookahead.rate(n, queues_a, queues_b, packets=packets, warm=min(40, packets - 2), trace=trace)
    return trace
