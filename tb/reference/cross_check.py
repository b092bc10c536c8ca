#!/usr/bin/env python3
import argparse
import sys
from collections import deque
from dataclasses import dataclass, replace

import l2p_model as m

HOST, RELOCATION, SEGMENT = 0, 1, 2
PORT_ORDER = {"RST": 0, "HS": 1, "RS": 2, "SO": 3, "HQ": 4, "RQ": 5, "SI": 6}
QUIET_EDGES = 64


@dataclass(frozen=True)
class Hypothesis:
    value: int
    placed: tuple
    predicted: tuple
    history: tuple


def show(answer):
    return f"status {answer[0]} data {answer[1]:09x}"


def read_trace(path):
    """The bank count and the transfers as (edge, port, value), from the lines that the bench prints with +trace."""
    events = []
    banks = None
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if len(fields) < 3 or fields[0] != "T":
                continue
            edge = int(fields[1])
            if fields[2] == "BANKS" and len(fields) == 4 and banks is None:
                banks = int(fields[3])
                if banks not in m.BANK_COUNTS:
                    raise SystemExit(f"{path}:{number}: bank count {banks} is not one of {m.BANK_COUNTS}")
            elif fields[2] == "RST":
                events.append((edge, "RST", 0))
            elif fields[2] in PORT_ORDER and len(fields) == 4:
                events.append((edge, fields[2], int(fields[3], 16)))
            else:
                raise SystemExit(f"{path}:{number}: unreadable trace line: {text.strip()}")
    if banks is None:
        raise SystemExit(f"{path}: no bank count line (T 0 BANKS N)")
    return banks, events


class CrossCheck:
    def __init__(self, banks):
        self.banks = banks
        self.model = m.L2PModel(banks)
        self.errors = []
        self.edge = 0
        self.seen_reset = False
        self.last_low = -100
        self.next_serial = 0
        self.next_seq = [0, 0]
        self.dram = {}
        self.truth = {}
        self.stats = {"responses": 0, "packets": 0, "commits": 0, "drains": 0, "intervals": 0}
        self.clear()

    def clear(self):
        self.outstanding = [deque(), deque()]
        self.pending = {}
        self.hypotheses = {}
        self.commits = []
        self.barriers = []
        self.drains = []
        self.segmap = deque()
        self.barrier_edge = -1
        self.line_requests = [[] for _ in range(self.banks)]
        self.applied_loads = []
        self.streams = [[] for _ in range(self.banks)]
        self.free_seen = {}
        self.loads = []

    def fail(self, message):
        self.errors.append(f"edge {self.edge}: {message}")

    # RESET
    def reset(self):
        self.model.reset()
        self.clear()
        self.truth = dict(self.dram)

    # REQUESTS
    def slot_pending(self, slot):
        return self.pending.setdefault(slot, ([], [], []))

    def on_request(self, lane, word):
        item = {
            "serial": self.next_serial,
            "lane_seq": self.next_seq[lane],
            "word": word,
            "edge": self.edge,
            "watermark": self.snap_watermark,
            "relocation_low": self.snap_relocation_low,
            "kind": m.classify(lane, word, self.banks),
        }
        self.next_serial += 1
        self.next_seq[lane] += 1
        self.outstanding[lane].append(item)
        if item["kind"] == "map":
            request, _ = m.decode_request(lane, word, item["serial"], item["lane_seq"])
            self.slot_pending(request.slot)[lane].append(request)

    def on_segment_in(self, word):
        packet = m.decode_seg_in(word)
        kind = packet["kind"]
        if kind in (m.SI_MAP_FILL, m.SI_WRITEBACK_REQUEST) and not self.model.slot_exists(packet["slot"]):
            self.segmap.append((m.SO_MAP_FILL_DONE if kind == m.SI_MAP_FILL else m.SO_ENTRY_WRITEBACK, packet["slot"],
                                True))
        elif kind in (m.SI_MAP_FILL, m.SI_WRITEBACK_REQUEST):
            request = m.Request(source=SEGMENT, kind=m.MAP_FILL_KIND if kind == m.SI_MAP_FILL else m.WRITEBACK_KIND,
                                slot=packet["slot"], fill=packet["entry"])
            self.slot_pending(packet["slot"])[SEGMENT].append(request)
            self.segmap.append((m.SO_MAP_FILL_DONE if kind == m.SI_MAP_FILL else m.SO_ENTRY_WRITEBACK, packet["slot"],
                                False))
        elif kind in (m.SI_LINE_RESERVE, m.SI_LINE_FILL, m.SI_LINE_FLUSH):
            self.line_requests[self.model.bank_of(packet["line"])].append(
                (kind, packet["line"], packet["bits"], len(self.barriers)))
        elif kind == m.SI_COUNT_LOAD:
            self.process_interval("count load", lane_drains_open=True)
            superblock = packet["superblock"]
            if any(load["superblock"] == superblock for load in self.loads):
                self.fail(f"two count loads of superblock {superblock} open")
            self.loads.append({"superblock": superblock, "count": packet["count"], "frees": 0, "sent": self.edge})

    # MAP ORDERS
    def extend(self, hypothesis, slot, source, actual, out):
        pending = self.pending[slot]
        request = pending[source][0]
        value, answer = m.apply_map(request, hypothesis.value)
        if answer == actual:
            out.append(replace(hypothesis, value=value, history=hypothesis.history + ((request, answer),)))
        for other in range(3):
            if other == source or hypothesis.placed[other] >= len(pending[other]) or len(out) > 512:
                continue
            ahead = pending[other][hypothesis.placed[other]]
            value, answer = m.apply_map(ahead, hypothesis.value)
            placed = list(hypothesis.placed)
            placed[other] += 1
            predicted = list(hypothesis.predicted)
            predicted[other] = predicted[other] + (answer,)
            self.extend(Hypothesis(value, tuple(placed), tuple(predicted), hypothesis.history + ((ahead, answer),)),
                        slot, source, actual, out)

    def entry_answer(self, slot, source, actual, what):
        pending = self.slot_pending(slot)
        if not pending[source]:
            self.fail(f"{what} on slot {slot:03x} with no request in flight")
            return
        others = any(pending[s] for s in range(3) if s != source)
        if slot not in self.hypotheses and not others:
            request = pending[source].pop(0)
            value, answer = m.apply_map(request, self.model.entries[slot])
            if answer != actual:
                self.fail(f"{what} on slot {slot:03x}: model gives {show(answer)}, trace has {show(actual)}")
            self.model.entries[slot] = value
            self.log_commit(request, slot, answer)
            return
        hypotheses = self.hypotheses.get(slot) or [Hypothesis(self.model.entries[slot], (0, 0, 0), ((), (), ()), ())]
        survivors = []
        for h in hypotheses:
            if h.placed[source] > 0:
                if h.predicted[source][0] == actual:
                    placed = list(h.placed)
                    placed[source] -= 1
                    predicted = list(h.predicted)
                    predicted[source] = predicted[source][1:]
                    survivors.append(replace(h, placed=tuple(placed), predicted=tuple(predicted)))
            else:
                self.extend(h, slot, source, actual, survivors)
        request = pending[source].pop(0)
        if not survivors:
            self.fail(f"{what} on slot {slot:03x}: {show(actual)} fits no serial order of the requests in flight")
            h = hypotheses[0]
            value, answer = m.apply_map(request, h.value)
            survivors = [replace(h, value=value, history=h.history + ((request, answer),))]
        unique = {}
        for h in survivors:
            unique.setdefault((h.value, h.placed, h.predicted), h)
        survivors = list(unique.values())
        if len(survivors) == 1 and survivors[0].placed == (0, 0, 0):
            self.settle(slot, survivors[0])
        else:
            self.hypotheses[slot] = survivors

    def settle(self, slot, hypothesis):
        for request, answer in hypothesis.history:
            self.log_commit(request, slot, answer)
        self.model.entries[slot] = hypothesis.value
        self.hypotheses.pop(slot, None)

    def log_commit(self, request, slot, answer):
        if m.is_commit(request, answer):
            self.commits.append({"serial": request.serial, "lane": request.source, "lane_seq": request.lane_seq,
                                 "slot": slot, "previous": answer[1], "next": m.committed_address(request)})
            self.stats["commits"] += 1

    # RESPONSES
    def on_response(self, lane, word):
        self.stats["responses"] += 1
        if not self.outstanding[lane]:
            self.fail(f"lane {lane} response {word:010x} with no request in flight")
            return
        item = self.outstanding[lane].popleft()
        ident, status, data = word >> 34, (word >> 32) & 3, word & m.MASK32
        if ident != (item["word"] >> 86) & 0x3F:
            self.fail(f"lane {lane} response id {ident}, request id {(item['word'] >> 86) & 0x3F}")
        if item["kind"] == "reject":
            if (status, data) != (m.REJECTED, 0):
                self.fail(f"lane {lane} request {item['word']:024x} must be rejected, trace has {status} {data:08x}")
        elif item["kind"] == "map":
            self.entry_answer((item["word"] >> 74) & 0xFFF, lane, (status, data), f"lane {lane} response")
        else:
            self.stats["drains"] += 1
            request, _ = m.decode_request(lane, item["word"])
            self.drains.append({"request": request, "lane_seq": item["lane_seq"], "status": status, "data": data,
                                "relocation_low": item["relocation_low"], "relocation_high": self.snap_relocation_next,
                                "sent": item["edge"], "answered": self.edge})
            if status == m.DONE:
                self.barriers.append((item["lane_seq"], item["watermark"]))
                self.barrier_edge = self.edge

    # OUTBOUND PACKETS
    def on_segment_out(self, word):
        self.stats["packets"] += 1
        kind = word >> 124
        if kind < m.SO_MISS_LOG or kind > m.SO_FLUSH_DONE:
            self.fail(f"seg_out packet of unknown type {kind}")
            return
        if word & ~m.outbound_used_mask(kind):
            self.fail(f"seg_out packet {word:032x} has unused bits set")
        line = (word >> 64) & m.MASK32
        if kind == m.SO_MISS_LOG:
            count = (word >> 122) & 3
            if count == 0:
                self.fail("MISS_LOG with no record")
            banks = set()
            for k in range(3):
                record = (word >> (33 * k)) & ((1 << 33) - 1)
                if k >= count:
                    if record:
                        self.fail("MISS_LOG unused record not zero")
                    continue
                unit, set_bit = record & m.MASK32, record >> 32
                banks.add(self.model.bank_of(unit))
                self.streams[self.model.bank_of(unit)].append(("record", unit, set_bit))
                bits = self.dram.get(m.line_of(unit), 0)
                self.dram[m.line_of(unit)] = bits | (1 << m.bit_of(unit)) if set_bit else bits & ~(1 << m.bit_of(unit))
            if len(banks) > 1:
                self.fail("MISS_LOG packs records of two bitmap banks")
        elif kind in (m.SO_ENTRY_WRITEBACK, m.SO_MAP_FILL_DONE):
            slot = (word >> 112) & 0xFFF
            if not self.segmap or self.segmap[0][:2] != (kind, slot):
                self.fail(f"seg_out type {kind} slot {slot:03x} out of grant order, open {list(self.segmap)[:2]}")
                return
            _, _, absent = self.segmap.popleft()
            answer = (m.DONE, 0) if kind == m.SO_MAP_FILL_DONE else (m.DONE, word & ((1 << 34) - 1))
            if absent:
                # a slot of a map bank that the level lacks: nothing written, a write-back of zero
                if answer != (m.DONE, 0):
                    self.fail(f"ENTRY_WRITEBACK of absent slot {slot:03x} carries {answer[1]:09x}")
            else:
                self.entry_answer(slot, SEGMENT, answer, "segment answer")
        elif kind in (m.SO_FREE_SUPERBLOCK, m.SO_COUNT_LOAD_DONE):
            superblock = (word >> 96) & 0x3FF
            open_load = next((load for load in self.loads if load["superblock"] == superblock), None)
            if kind == m.SO_FREE_SUPERBLOCK:
                if open_load is not None:
                    open_load["frees"] += 1
                else:
                    self.free_seen[superblock] = self.free_seen.get(superblock, 0) + 1
            elif open_load is None:
                self.fail(f"COUNT_LOAD_DONE for superblock {superblock} with no load open")
            else:
                self.loads.remove(open_load)
                counts = self.model.counts
                self.applied_loads.append(dict(open_load, old=counts.values[superblock],
                                               old_bucket=counts.bucket.get(superblock), done=self.edge))
                events = self.model.count_load(superblock, open_load["count"])
                frees = sum(1 for event in events if event[0] == m.SO_FREE_SUPERBLOCK)
                if frees != open_load["frees"]:
                    self.fail(f"count load of superblock {superblock}: {open_load['frees']} FREE_SUPERBLOCK, model {frees}")
        else:
            if line & 0x1F8:
                self.fail(f"line address {line:08x} with bits 8:3 set")
            item = (kind, line, word & ((1 << 64) - 1)) if kind == m.SO_LINE_WRITEBACK else (kind, line)
            self.streams[self.model.bank_of(line)].append(item)
            if kind == m.SO_LINE_WRITEBACK:
                self.dram[line] = word & ((1 << 64) - 1)

    # INTERVALS
    def covered(self, commit, epoch):
        if epoch <= 0:
            return False
        host_seq, watermark = self.barriers[epoch - 1]
        return (commit["lane"] == HOST and commit["lane_seq"] < host_seq) or commit["serial"] < watermark

    def process_interval(self, why, lane_drains_open=False):
        # A drain packet may still wait in a lane at a count load, since its order against seg_in is free. It is
        # checked in the next interval.
        self.stats["intervals"] += 1
        busy = [sum(1 for item in q if item["kind"] == "map" or not lane_drains_open) for q in self.outstanding]
        busy.append(len(self.segmap))
        if any(busy):
            self.fail(f"{why}: requests still open at an interval end ({busy})")
        for slot in list(self.hypotheses):
            self.settle(slot, self.hypotheses[slot][0])
        self.check_drains()
        self.check_counts()
        for bank in range(self.banks):
            self.replay_bank(bank)
        for commit in self.commits:
            for name, unit in (("clear", commit["previous"]), ("set", commit["next"])):
                if unit != m.UNMAPPED:
                    bits = self.truth.get(m.line_of(unit), 0)
                    mask = 1 << m.bit_of(unit)
                    self.truth[m.line_of(unit)] = bits | mask if name == "set" else bits & ~mask
        self.commits = []
        self.drains = []
        self.applied_loads = []
        self.free_seen = {}
        self.streams = [[] for _ in range(self.banks)]
        self.line_requests = [[] for _ in range(self.banks)]

    def deltas(self, include):
        result = {}
        for commit in self.commits:
            if not include(commit):
                continue
            for name, superblock in (op for op in m.commit_operations(commit["previous"], commit["next"])
                                     if op[0] in ("increment", "decrement")):
                result[superblock] = result.get(superblock, 0) + (1 if name == "increment" else -1)
        return result

    def check_drains(self):
        # Relocation requests in flight at a drain fall on either side of it, as a prefix of the lane.
        for drain in self.drains:
            window = max(0, drain["relocation_high"] - drain["relocation_low"])
            tried = []
            for prefix in range(window + 1):
                def include(commit, prefix=prefix):
                    if commit["lane"] == HOST:
                        return commit["lane_seq"] < drain["lane_seq"]
                    return commit["lane_seq"] < drain["relocation_low"] + prefix
                if self.place_drain(drain, include, tried):
                    break
            else:
                expected = "; ".join(f"status {status} data {data:08x}" for status, data in sorted(set(tried)))
                self.fail(f"drain kind {drain['request'].kind} answered status {drain['status']} data "
                          f"{drain['data']:08x}, model gives one of: {expected}")

    def place_drain(self, drain, include, tried):
        """Tries the drain after the count loads that it met and then ahead of each tail of them, in seg_in order."""
        # A count load meets a drain packet when neither completed before the other was sent (Drain packets). The
        # loads are taken back from the superblock's value and bucket before the load, so a superblock that commits of
        # the same interval also change is not supported here.
        met = [load for load in self.applied_loads if drain["sent"] < load["done"] and drain["answered"] > load["sent"]]
        deltas = self.deltas(include)
        for ahead in range(len(met) + 1):
            later = met[len(met) - ahead:]
            base = self.model.counts.copy()
            for load in reversed(later):
                base.values[load["superblock"]] = load["old"]
                if load["old_bucket"] is None:
                    base.bucket.pop(load["superblock"], None)
                else:
                    base.bucket[load["superblock"]] = load["old_bucket"]
            state = base.copy()
            for superblock, delta in deltas.items():
                state.change(superblock, delta)
            answer = state.drain(drain["request"])
            if answer == (drain["status"], drain["data"]):
                if later:
                    base.shift = state.shift
                    for load in later:
                        base.load(load["superblock"], load["count"])
                    self.model.counts = base
                else:
                    self.model.counts.shift = state.shift
                return True
            tried.append(answer)
        return False

    def check_counts(self):
        # Each map bank's operations keep their order and may merge, the banks interleave freely.
        ordered = sorted(self.commits, key=lambda c: (c["lane"], c["lane_seq"]))
        running, lowest, ups, downs = {}, {}, {}, {}
        for commit in ordered:
            queue = (commit["slot"] >> 9) * 2 + commit["lane"]
            for name, superblock in (op for op in m.commit_operations(commit["previous"], commit["next"])
                                     if op[0] in ("increment", "decrement")):
                key = (superblock, queue)
                step = 1 if name == "increment" else -1
                running[key] = running.get(key, 0) + step
                lowest[key] = min(lowest.get(key, 0), running[key])
                table = ups if step > 0 else downs
                table[superblock] = table.get(superblock, 0) + 1
        for superblock in set(ups) | set(downs) | set(self.free_seen):
            start = self.model.counts.values[superblock]
            up, down = ups.get(superblock, 0), downs.get(superblock, 0)
            finish = (start + up - down) & m.MASK32
            events = self.free_seen.get(superblock, 0)
            low = 1 if start != 0 and finish == 0 else 0
            if up == 0 or down == 0:
                if down:
                    high = 1 if 0 < start <= down else 0
                else:
                    high = 1 if start != 0 and (1 << 32) - start <= up else 0
            else:
                reach = start + sum(v for (sb, _), v in lowest.items() if sb == superblock)
                high = 0 if start != 0 and reach > 0 else down
            if not low <= events <= high:
                self.fail(f"superblock {superblock}: {start} to {finish} posted {events} FREE_SUPERBLOCK, "
                          f"model allows {low} to {high}")
            self.model.counts.change(superblock, (finish - start) & m.MASK32)

    def replay_bank(self, bank):
        # Records place their operation in the stream; an operation without a record is a hit, placed as
        # late as its queue order, its unit order and the drains allow.
        model_bank = self.model.banks[bank]
        ops = []
        for index, commit in enumerate(self.commits):
            queue = (commit["slot"] >> 9) * 2 + commit["lane"]
            for set_bit, unit in ((0, commit["previous"]), (1, commit["next"])):
                if unit != m.UNMAPPED and self.model.bank_of(unit) == bank:
                    ops.append({"unit": unit, "set": set_bit, "commit": commit, "queue": queue,
                                "key": commit["lane_seq"] * 2 + set_bit, "done": False})
        queues, units = {}, {}
        for i, op in enumerate(ops):
            units.setdefault(op["unit"], []).append(i)
        for i in sorted(range(len(ops)), key=lambda i: ops[i]["key"]):
            queues.setdefault(ops[i]["queue"], []).append(i)
        heads = {}

        def first_open(order):
            # processed operations always form a prefix of each queue and of each unit's list
            position = heads.get(id(order), 0)
            while position < len(order) and ops[order[position]]["done"]:
                position += 1
            heads[id(order)] = position
            return order[position] if position < len(order) else None

        def process(i, observed):
            if ops[i]["done"]:
                return
            for order in (queues[ops[i]["queue"]], units[ops[i]["unit"]]):
                while (j := first_open(order)) is not None and j != i:
                    process(j, False)
            if ops[i]["done"]:
                return
            out = model_bank.operate(ops[i]["unit"], ops[i]["set"])
            name = "set" if ops[i]["set"] else "clear"
            if observed and not out:
                self.fail(f"bank {bank}: record of {name} {ops[i]['unit']:08x} while the model has its line cached")
            if not observed and out:
                self.fail(f"bank {bank}: {name} {ops[i]['unit']:08x} misses in the model but has no record in its place")
            ops[i]["done"] = True

        def force(epoch):
            for i, op in enumerate(ops):
                if not op["done"] and self.covered(op["commit"], epoch):
                    process(i, False)

        stream = self.streams[bank]
        requests = self.line_requests[bank]
        k = 0
        next_request = 0
        while k < len(stream):
            item = stream[k]
            if item[0] == "record":
                j = first_open(units.get(item[1], []))
                if j is None or ops[j]["set"] != item[2]:
                    self.fail(f"bank {bank}: record {item} matches no open operation")
                else:
                    process(j, True)
                k += 1
                continue
            if next_request >= len(requests):
                self.fail(f"bank {bank}: packet {item[0]} for {item[1]:08x} with no line request open")
                k += 1
                continue
            kind, line, bits, epoch = requests[next_request]
            next_request += 1
            force(epoch)
            for expected in self.model.line_request(kind, line, bits):
                while k < len(stream) and stream[k][0] == "record":
                    j = first_open(units.get(stream[k][1], []))
                    if j is None or ops[j]["set"] != stream[k][2]:
                        self.fail(f"bank {bank}: record {stream[k]} matches no open operation")
                    else:
                        process(j, True)
                    k += 1
                if k >= len(stream) or stream[k] != expected:
                    seen = stream[k] if k < len(stream) else None
                    self.fail(f"bank {bank}: model gives {expected} for line request {kind} {line:08x}, trace has {seen}")
                k += 1
        if next_request != len(requests):
            self.fail(f"bank {bank}: {len(requests) - next_request} line requests without answer")
        for i in range(len(ops)):
            process(i, False)

    # EDGES
    def quiet(self):
        """Nothing open, and the last drain covers every commit: a point where the bench syncs."""
        if any(self.outstanding) or self.segmap or self.loads:
            return False
        if sum(len(r) for r in self.line_requests) != sum(
                sum(1 for item in s if item[0] in (m.SO_RESERVE_ACK, m.SO_LINE_FILL_DONE, m.SO_LINE_FILL_REFUSED,
                                                  m.SO_FLUSH_DONE)) for s in self.streams):
            return False
        return all(self.covered(c, len(self.barriers)) for c in self.commits)

    def run(self, events):
        groups = {}
        for edge, port, value in events:
            groups.setdefault(edge, []).append((PORT_ORDER[port], port, value))
        last_packet = -1
        for edge in sorted(groups):
            # The bench leaves seg_out idle for 64 edges after the drain of each of its sync points.
            if self.seen_reset and self.barriers and edge - max(last_packet, self.barrier_edge) >= QUIET_EDGES \
                    and self.quiet():
                self.process_interval("quiet point")
            if any(port == "SO" for _, port, _ in groups[edge]):
                last_packet = edge
            self.edge = edge
            heads = [q[0]["serial"] for q in self.outstanding if q]
            self.snap_watermark = min(heads + [self.next_serial])
            rel = self.outstanding[RELOCATION]
            self.snap_relocation_low = rel[0]["lane_seq"] if rel else self.next_seq[RELOCATION]
            self.snap_relocation_next = self.next_seq[RELOCATION]
            for _, port, value in sorted(groups[edge], key=lambda e: e[0]):
                if port == "RST":
                    self.seen_reset = True
                    self.last_low = edge
                    self.reset()
                    continue
                if not self.seen_reset or edge <= self.last_low + 1:
                    continue
                if port == "HS":
                    self.on_response(HOST, value)
                elif port == "RS":
                    self.on_response(RELOCATION, value)
                elif port == "SO":
                    self.on_segment_out(value)
                elif port == "HQ":
                    self.on_request(HOST, value)
                elif port == "RQ":
                    self.on_request(RELOCATION, value)
                else:
                    self.on_segment_in(value)
        if not self.seen_reset:
            self.fail("trace has no reset")
        self.process_interval("end of trace")
        for line in set(self.truth) | set(self.dram):
            if self.truth.get(line, 0) != self.dram.get(line, 0):
                self.fail(f"bitmap line {line:08x}: DRAM copy {self.dram.get(line, 0):016x}, "
                          f"commits give {self.truth.get(line, 0):016x}")


def main():
    parser = argparse.ArgumentParser(description="Compare a bench trace (+trace) with the reference model.")
    parser.add_argument("trace")
    parser.add_argument("--errors", type=int, default=10, help="errors to print")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    banks, events = read_trace(arguments.trace)
    check = CrossCheck(banks)
    check.run(events)
    summary = ", ".join([f"{banks} banks"] + [f"{value} {name}" for name, value in check.stats.items()])
    for error in check.errors[:arguments.errors]:
        print(f"MISMATCH {error}")
    if check.errors:
        print(f"CROSS-CHECK FAIL: {len(check.errors)} mismatches ({summary})")
        return 1
    print(f"CROSS-CHECK PASS ({summary})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
