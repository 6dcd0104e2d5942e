#!/usr/bin/env python3

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ntm_model import *  # noqa: E402,F401,F403

GENERATOR = "model/gen_cases.py"
CASE_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
PROBES = 8

# COMMANDS

CMD_END = 0x00
CMD_WRITE = 0x01
CMD_READ = 0x02
CMD_WRITE_ERROR = 0x03
CMD_READ_ERROR = 0x04
CMD_SIZE_ERROR = 0x05
CMD_PROFILE = 0x06
CMD_SEED = 0x07
CMD_WINDOWS = 0x08
CMD_TRAFFIC = 0x10
CMD_WAIT_TRAFFIC = 0x11
CMD_SWEEP = 0x12
CMD_IDLE = 0x13
CMD_DRAIN = 0x14
CMD_AT = 0x15
CMD_FLIT_REQ = 0x16
CMD_FLIT_RSP = 0x17
CMD_DIRECTED = 0x18
CMD_SB_PROBE = 0x20
CMD_SB_TOP = 0x21
CMD_DIGEST = 0x22
CMD_RECORDS = 0x23
CMD_CNT_CHECK = 0x24
CMD_FREEZE_CHECK = 0x25
CMD_TRACE_FLITS = 0x26
CMD_PAD_CHECK = 0x29
CMD_TIMESTAMP = 0x2A
CMD_FAIRNESS = 0x2B
CMD_BUSY = 0x2C
CMD_STAGES = 0x2D
CMD_ZERO_WORD = 0x2E
CMD_FREEZE_FILL = 0x2F
CMD_FIGURES = 0x30
CMD_FLUSH_HELD = 0x31
CMD_RATE = 0x32
CMD_CREDIT_LOOP = 0x33
CMD_NOC_RESET = 0x40
CMD_FABRIC_RESET = 0x41
CMD_INFLIGHT = 0x42
CMD_STALL = 0x43
CMD_XTRIG = 0x44
CMD_XTRIG_OUT = 0x45
CMD_BUS = 0x46
CMD_FIRST_ACCESS = 0x47
CMD_RESET_REFUSAL = 0x48
CMD_ERROR_CUT = 0x49
CMD_RESET_FLITS = 0x4A
CMD_TS_COVERAGE = 0x4B
CMD_PIPELINE = 0x4C
CMD_RESET_SWEEP = 0x4D
CMD_CLEAR_SWEEP = 0x4E
CMD_CLEAR_READOUT = 0x4F
CMD_NOTE = 0x50

READ_COUNTED = 1 << 4
READ_COUNT = 1 << 5
READ_FIRST_CYCLE = 1 << 6     # a counter after flits at the end of a noc reset

FLIT_IGNORED = 0x200           # a directed flit that the probes must ignore

RECORDS_FINAL = 1
RECORDS_FREEZE = 2

TRAFFIC_MEASURE = 1

MIN_CREDITS = 13               # the specification's minimum for one trace flit a cycle

FREEZE_SOFT = 16
FREEZE_XTRIG = 8

# CTRL bit 4 is free in a0 and crc_enable in b0
CTRL_BIT4 = 1 << 4

# past the 4,095 cycles that an RSP timestamp delta reaches
PAIR_GAP = 4100

# The records of the tap cycle before a trigger's reach the packer together with trig_freeze, so the last ones
# accepted are those of the tap cycle two before the trigger's.
FREEZE_LAST_ACCEPTED = -2

RESET_NOW = MASK32

# checks at a noc reset
RESET_BUSY = 1                 # trace output is not idle
RESET_FULL_RATE = 2            # one trace flit a cycle for the last eight cycles
RESET_QUIET = 4                # no flit granted or held by the NoC

# freeze fill codes: the RSP and REQ pair written last before a freeze, in these forms
FILL_CHECK = 1
FILL_RSP_FULL = 2
FILL_RSP_PAYLOAD = 4
FILL_REQ_FULL = 8
FILL_REQ_PAYLOAD = 16

# delays of a noc reset after the start of a probe access, in noc cycles, from before it reaches the noc side to
# after its answer
RESET_SWEEP_DELAYS = 22


class Program:
    def __init__(self, name, seed, windows):
        self.name = name
        self.seed = seed
        self.windows = windows
        self.lines = []
        self.probes = [Probe(p, windows) for p in range(PROBES)]
        self.generators = [Generator(seed, p) for p in range(PROBES)]
        self.profiles = []
        self.ts = 0
        self.queued = False
        self.gap = False
        self.top = {"ctrl": 0x0000FF00, "credits": 0, "base": 0, "src": 0}
        self.emit([CMD_SEED, seed], "generator seed")
        self.emit([CMD_WINDOWS, windows], "every probe's ID reports WINDOWS = %d" % windows)

    def emit(self, words, comment):
        self.lines.append((list(words), comment))

    # REGISTER ACCESS

    def settle(self):
        if self.queued:
            self.emit([CMD_WAIT_TRAFFIC], "wait for traffic")
            self.queued = False
            self.gap = True

    def write(self, address, data, comment="", settle=True):
        if settle:
            self.settle()
        self.emit([CMD_WRITE, address, data & MASK32], "write %s" % (comment or "0x%04x" % address))
        if address >= 0x1000 and address < 0x9000:
            self.probes[(address >> 12) - 1].write((address & 0xFFF) >> 2, data & MASK32)
        elif address == TOP_CTRL:
            self.top["ctrl"] = data & 0xFF01
        elif address == TOP_CREDITS and not (self.top["ctrl"] & 1):
            self.top["credits"] = data & 0xFF
        elif address == TOP_TRACE_BASE_LO:
            self.top["base"] = (self.top["base"] & ~MASK32 & MASK48) | (data & 0xFFFFFFE0)
        elif address == TOP_TRACE_BASE_HI:
            self.top["base"] = (self.top["base"] & MASK32) | ((data & 0xFFFF) << 32)
        elif address == TOP_TRACE_SRC:
            self.top["src"] = data & 0xFF

    def read(self, address, expect, mask=MASK32, probe=None, count=False, comment="", settle=True, flags=0):
        if settle:
            self.settle()
        if probe is not None:
            flags |= probe | READ_COUNTED | (READ_COUNT if count else 0)
        self.emit([CMD_READ, address, expect & mask, mask, flags],
                  "read %s" % (comment or "0x%04x" % address))

    def probe_read(self, probe, offset, comment, count=False, settle=True, flags=0):
        self.read(probe_address(probe, offset), self.probes[probe].read(offset), probe=probe, count=count,
                  comment="probe %d %s" % (probe, comment), settle=settle, flags=flags)

    def note(self, number):
        self.emit([CMD_NOTE, number], "note")

    # CONFIGURATION

    def configure_probe(self, probe, ctrl, settings, interval=None):
        """settings: (base, limit, match_id, mask, wctrl) for windows 0 up; the rest are disabled. Settings for
        windows that the probe does not have are written too, and must have no effect."""
        model = self.probes[probe]
        for w in range(WINDOWS_MAX):
            base, limit, match_id, mask, control = settings[w] if w < len(settings) else (0, 0, 0, 0, 0)
            current = model.windows[w] if w < model.window_count else Window()
            values = [
                (P_BASE_LO, base & MASK32, current.base & MASK32),
                (P_BASE_HI, base >> 32, current.base >> 32),
                (P_LIMIT_LO, limit & MASK32, current.limit & MASK32),
                (P_LIMIT_HI, limit >> 32, current.limit >> 32),
                (P_MATCH, match_id | (mask << 8), current.match_id | (current.mask << 8)),
                (P_WCTRL, control, current.control),
            ]
            for offset, value, old in values:
                if value != old:
                    self.write(probe_address(probe, offset + 8 * w), value, "probe %d window %d" % (probe, w))
        self.write(probe_address(probe, P_CTRL), ctrl, "probe %d CTRL" % probe)
        if interval is not None:
            self.write(probe_address(probe, P_INTERVAL), interval, "probe %d INTERVAL" % probe)
        self.scoreboard_probe(probe)

    def scoreboard_probe(self, probe):
        model = self.probes[probe]
        words = [CMD_SB_PROBE, probe, model.ctrl]
        for w in range(WINDOWS_MAX):
            window = model.windows[w] if w < model.window_count else Window()
            words += [window.base & MASK32, window.base >> 32, window.limit & MASK32, window.limit >> 32,
                      window.match_id | (window.mask << 8), window.control]
        self.emit(words, "scoreboard probe %d" % probe)

    def configure_top(self, credits, base, src, probe_enable=0xFF):
        self.write(TOP_CTRL, probe_enable << 8, "top CTRL, trace output off")
        self.write(TOP_CREDITS, credits, "CREDITS")
        self.write(TOP_TRACE_BASE_LO, base & MASK32, "TRACE_BASE_LO")
        self.write(TOP_TRACE_BASE_HI, base >> 32, "TRACE_BASE_HI")
        self.write(TOP_TRACE_SRC, src, "TRACE_SRC")
        self.write(TOP_CTRL, (probe_enable << 8) | 1, "top CTRL, trace output on")
        self.scoreboard_top()

    def scoreboard_top(self):
        self.emit([CMD_SB_TOP, self.top["src"], self.top["base"] & MASK32, self.top["base"] >> 32,
                   self.top["credits"], self.top["ctrl"] >> 8], "scoreboard top")

    # TRAFFIC

    def profile(self, **fields):
        profile = make_profile(**fields)
        self.profiles.append(profile)
        index = len(self.profiles) - 1
        self.emit([CMD_PROFILE, index] + profile_words(profile), "profile %d" % index)
        return index

    def begin_segment(self):
        if self.gap:
            self.ts += 1 << 20
            for model in self.probes:
                model.unknown_gap()
            self.gap = False
        self.queued = True

    def traffic(self, cycles, profiles, flags=0, frozen_after=None):
        """profiles: one index per probe. frozen_after: (probe, index) of a trigger, for the records model."""
        if isinstance(profiles, int):
            profiles = [profiles] * PROBES
        self.begin_segment()
        self.emit([CMD_TRAFFIC, cycles, flags] + list(profiles), "traffic %d cycles" % cycles)
        for p in range(PROBES):
            self.generators[p].start_segment(self.profiles[profiles[p]])
        triggers = []
        for index in range(cycles):
            for p in range(PROBES):
                request, response = self.generators[p].cycle(self.profiles[profiles[p]], index)
                if self.probes[p].cycle(self.ts, request, response):
                    triggers.append((p, index))
            self.ts += 1
        return triggers

    def sweep(self, tags):
        self.begin_segment()
        self.emit([CMD_SWEEP, tags], "sweep tags 0 to %d" % (tags - 1))
        for tag in range(tags):
            for p in range(PROBES):
                self.probes[p].cycle(self.ts, None, sweep_response(tag))
            self.ts += 1

    def emit_flits(self, flits, ignored_before=0):
        for (p, index), (request, response, trigger) in sorted(flits.items()):
            ignored = FLIT_IGNORED if index < ignored_before else 0
            note = ", ignored" if ignored else ""
            if request is not None:
                header = request["tag"] | (request["src"] << 7) | (request["op"] << 15) | (request["length"] << 19) \
                    | (request["qos"] << 27) | (request["user"] << 29)
                self.emit([CMD_FLIT_REQ, p, index, request["cls"] | (0x100 if trigger else 0) | ignored,
                           request["address"] & MASK32, request["address"] >> 32, header, request["seed"]],
                          "probe %d request in cycle %d%s%s" % (p, index, ", trigger" if trigger else "", note))
            if response is not None:
                header = response["tag"] | (response["src"] << 7) | (response["status"] << 15) \
                    | (response["last"] << 17) | (response["user"] << 18)
                self.emit([CMD_FLIT_RSP, p, index, response["cls"] | ignored, header, response["seed"]],
                          "probe %d response in cycle %d%s" % (p, index, note))

    def directed(self, cycles, flits):
        """flits: {(probe, index): (request, response, trigger)}. A request or response is a dict of header fields
        and a data seed, or None. Returns the triggers as traffic() does."""
        self.begin_segment()
        self.emit_flits(flits)
        self.emit([CMD_DIRECTED, cycles], "directed flits, %d cycles" % cycles)
        return self.model_flits(cycles, flits)

    def model_flits(self, cycles, flits, first=0):
        """Runs directed flits through the model, from index `first` on."""
        triggers = []
        for index in range(cycles):
            if index < first:
                self.ts += 1
                continue
            for p in range(PROBES):
                request, response, trigger = flits.get((p, index), (None, None, False))
                if request is not None:
                    request = dict(request, data=flit_data(request["seed"]))
                if response is not None:
                    response = dict(response, data=flit_data(response["seed"]))
                if self.probes[p].cycle(self.ts, request, response):
                    triggers.append((p, index))
            self.ts += 1
        return triggers

    def idle(self, cycles):
        self.begin_segment()
        self.emit([CMD_IDLE, cycles], "idle")
        self.ts += cycles

    def at(self, cycles):
        """Waits until the queued traffic has run this many cycles."""
        self.emit([CMD_AT, cycles], "at traffic cycle %d" % cycles)

    def drain(self):
        self.settle()
        self.emit([CMD_DRAIN], "drain trace")

    # CHECKS

    def digest(self, probe):
        model = self.probes[probe]
        self.settle()
        self.emit([CMD_DIGEST, probe, model.digest_req, model.digest_rsp, model.digest],
                  "scoreboard agrees with the model, probe %d" % probe)
        model.digest_reset()

    def clear_in_traffic(self, probe):
        """CTRL.clear_counters while traffic runs. The model cannot tell which events fall before the clear, so
        the bench judges the counters itself, and the model's counts are unknown from here on."""
        model = self.probes[probe]
        self.emit([CMD_WRITE, probe_address(probe, P_CTRL), model.ctrl | CTRL_CLEAR_COUNTERS],
                  "write probe %d clear_counters in mid-traffic" % probe)
        model.count = None
        model.hits = None

    def clear_sweep(self, probe, address):
        """Reads to `address`, whose first match must be window 0, answered around CTRL writes that start
        counting and clear. The bench drives and judges them itself, so the probe's counters, statistics and
        histogram are unknown to the model from here on."""
        model = self.probes[probe]
        self.settle()
        self.emit([CMD_CLEAR_SWEEP, probe, address & MASK32, address >> 32],
                  "probe %d responses around a write that starts counting and clears" % probe)
        model.count = None
        model.hits = None

    def clear_readout(self, probe, address):
        """Reads and non-posted writes to `address`, whose first match must be window 0, binned in one word,
        then clears of that word, each followed by HIST_READS and HIST_WRITES reads at every pause up to past
        the clear's end. The bench drives and judges them itself, so the probe's counters, statistics and
        histogram are unknown to the model from here on."""
        model = self.probes[probe]
        self.settle()
        self.emit([CMD_CLEAR_READOUT, probe, address & MASK32, address >> 32],
                  "probe %d histogram reads at every pause after clears of a binned word" % probe)
        model.count = None
        model.hits = None

    def noc_reset_done(self):
        self.settle()
        for model in self.probes:
            model.reset()
        self.top.update({"ctrl": 0x0000FF00, "base": 0, "src": 0})
        self.scoreboard_top()

    def reset_with_flits(self, edges, cycles, flits):
        """A noc reset pulse sampled low at `edges` edges, with directed flits from the end of it on: the flits
        of index 1 meet the last edge in reset and must be ignored, and index 2 is the first cycle in which the
        probes run."""
        self.settle()
        self.emit_flits(flits, ignored_before=2)
        self.emit([CMD_RESET_FLITS, edges, cycles], "noc reset of %d edges with directed flits at its end" % edges)
        self.noc_reset_done()
        self.begin_segment()
        self.model_flits(cycles, flits, first=2)

    def pipeline(self, accesses):
        """Back-to-back accesses, each address phase in the data phase of the one before: ("w", address, value)
        or ("r", address)."""
        self.settle()
        words = [CMD_PIPELINE, len(accesses)]
        for access in accesses:
            address = access[1]
            probe, offset = (address >> 12) - 1, (address & 0xFFF) >> 2
            if access[0] == "w":
                words += [1, address, access[2], MASK32]
                self.probes[probe].write(offset, access[2])
            else:
                words += [0, address, self.probes[probe].read(offset), MASK32]
        self.emit(words, "back to back: " + ", ".join("%s 0x%04x" % (a[0], a[1]) for a in accesses))

    def first_access(self, noc_domain, cycle, address, value, reset_value=0):
        """A reset of one domain, then a write and a read of one register from fabric cycle `cycle` after it.
        The bench writes the register's old value back afterwards."""
        self.settle()
        self.emit([CMD_FIRST_ACCESS, 0 if noc_domain else 1, cycle, address, value, reset_value],
                  "%s reset, then a write and a read of 0x%04x in fabric cycle %d after it"
                  % ("noc" if noc_domain else "fabric", address, cycle))
        if noc_domain:
            self.noc_reset_done()

    def flush_all(self):
        for p in range(PROBES):
            self.write(probe_address(p, P_CTRL), self.probes[p].ctrl | CTRL_FLUSH, "probe %d flush" % p)

    def finish_trace(self, stop_intervals=True):
        """Stop the interval timers, drain, flush the partial words and MARKs, drain again."""
        if stop_intervals:
            for p in range(PROBES):
                if self.probes[p].interval:
                    self.write(probe_address(p, P_INTERVAL), 0, "probe %d INTERVAL off" % p)
        self.drain()
        self.flush_all()
        self.drain()
        self.flush_all()
        self.drain()

    def check_records(self, probe, final=True):
        self.settle()
        self.emit([CMD_RECORDS, probe, self.probes[probe].records_total, RECORDS_FINAL if final else 0],
                  "records of probe %d" % probe)

    def check_counters(self, probe, hits=True, flags=0):
        for name, offset in COUNTER_OFFSETS.items():
            self.probe_read(probe, offset, name.upper(), count=True, flags=flags)
        if hits:
            for w in range(WINDOWS_MAX):
                self.probe_read(probe, P_HITS + w, "HITS_%d" % w, count=True, flags=flags)

    def check_statistics(self, probe, windows=None):
        for w in range(self.windows) if windows is None else windows:
            for field, name in enumerate(["LAT_MIN", "LAT_MAX", "LAT_SUM_LO", "LAT_SUM_HI", "LAT_COUNT"]):
                self.probe_read(probe, P_LAT_MIN + 8 * w + field, "%s_%d" % (name, w))

    def check_histogram(self, probe, extra_zero=2, indices=None):
        """Counting must be stopped. Reads every word that the model holds nonzero and a few zero words."""
        model = self.probes[probe]
        if model.ctrl & CTRL_COUNT:
            raise RuntimeError("histogram read while counting")
        words = [i for i in range(128) if model.hist_reads[i] or model.hist_writes[i]]
        zeros = [i for i in range(128) if i not in words]
        if indices is not None:
            words = list(indices)
        elif extra_zero:
            words += zeros[:: max(1, len(zeros) // extra_zero)][:extra_zero]
        for index in sorted(words):
            self.write(probe_address(probe, P_HIST_INDEX), index, "probe %d HIST_INDEX" % probe)
            self.probe_read(probe, P_HIST_READS, "HIST_READS[%d]" % index, count=True)
            self.probe_read(probe, P_HIST_WRITES, "HIST_WRITES[%d]" % index, count=True)

    def reset_refusal(self, position, length, write, address, value=0):
        """An access whose address phase is sampled by edge `position` of a fabric reset of `length` edges, which
        the slave refuses with ERROR. A write leaves the register as it was."""
        self.settle()
        self.emit([CMD_RESET_REFUSAL, position, length, write, address, value],
                  "%s 0x%04x at edge %d of a fabric reset of %d edges, refused"
                  % ("write" if write else "read", address, position, length))

    def error_cut(self, length, write, address, size=2):
        """An access that gets ERROR at once, taken at the second edge of a fabric reset of `length` edges, so
        that the reset meets the ERROR between its two cycles."""
        self.settle()
        self.emit([CMD_ERROR_CUT, length, write, address, size],
                  "%s 0x%04x of size %d at edge 2 of a fabric reset of %d edges, ERROR cut by the reset"
                  % ("write" if write else "read", address, size, length))

    def end(self):
        self.settle()
        self.emit([CMD_END], "end")

    def save(self, folder):
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// Generated by %s (reference model model/ntm_model.py), seed %d, WINDOWS %d; do not "
                         "edit.\n" % (GENERATOR, self.seed, self.windows))
            for words, comment in self.lines:
                handle.write(" ".join("%08x" % (w & MASK32) for w in words) + "  // " + comment + "\n")
        return path


WINDOW_RW = ((P_BASE_LO, MASK32), (P_BASE_HI, 0xFFFF), (P_LIMIT_LO, MASK32), (P_LIMIT_HI, 0xFFFF), (P_MATCH, 0xFFFF),
             (P_WCTRL, 0x3F))


def probe_rw(windows):
    """Writable probe registers and their masks; those of windows that the probe lacks have a mask of 0."""
    registers = [(P_CTRL, 0x0000000F), (P_INTERVAL, MASK32), (P_HIST_INDEX, 0x7F)]
    for w in range(WINDOWS_MAX):
        registers += [(offset + 8 * w, mask if w < windows else 0) for offset, mask in WINDOW_RW]
    return registers


PROBE_READ_ONLY = [P_STATUS, P_INTERVAL_SEQ] + list(COUNTER_OFFSETS.values()) + [P_REC_WRITTEN, P_REC_DROPPED] + \
    [P_HITS + w for w in range(WINDOWS_MAX)] + [P_SNAP_REQ, P_SNAP_RSP, P_SNAP_IGNORED, P_SNAP_DROPPED] + \
    [P_SNAP_HITS + w for w in range(WINDOWS_MAX)] + \
    [P_LAT_MIN + 8 * w + f for w in range(WINDOWS_MAX) for f in range(5)] + [P_HIST_READS, P_HIST_WRITES]

TOP_RESET = [(TOP_ID, ID_TOP), (TOP_CTRL, 0x0000FF00), (TOP_TRACE_BASE_LO, 0), (TOP_TRACE_BASE_HI, 0),
             (TOP_TRACE_SRC, 0), (TOP_TRIG_CTRL, 0), (TOP_TRIG_STATUS, 0), (TOP_TRACE_FLITS, 0)]

# buffer 0 filling, no clear running
STATUS_IDLE = 0x4


def check_reset_values(program, probes=range(PROBES), top=True, status=STATUS_IDLE):
    """Every register of the top and of the probes reads its reset value, once the histogram clear is over."""
    for address, value in TOP_RESET if top else []:
        program.read(address, value, comment="reset value 0x%03x" % address)
    for p in probes:
        program.read(probe_address(p, P_ID), probe_id(program.windows), comment="probe %d ID" % p)
        for offset, mask in probe_rw(program.windows):
            program.read(probe_address(p, offset), 0, comment="probe %d reset 0x%03x" % (p, offset))
        for offset in PROBE_READ_ONLY:
            expect = MASK32 if offset in [P_LAT_MIN + 8 * w for w in range(program.windows)] else 0
            if offset == P_STATUS:
                expect = status
            program.read(probe_address(p, offset), expect, comment="probe %d reset 0x%03x" % (p, offset))


def full_readout(program, probe, histogram=True):
    program.check_counters(probe)
    program.check_statistics(probe)
    if histogram:
        ctrl = program.probes[probe].ctrl & ~CTRL_COUNT
        program.write(probe_address(probe, P_CTRL), ctrl, "probe %d counting off" % probe)
        program.check_histogram(probe)


def closing(program, probes=range(PROBES), cnt=False, histogram=True, strict=()):
    """strict: probes whose buffers never block, so that every interval must have its CNT record."""
    for p in probes:
        program.digest(p)
    for p in probes:
        program.check_records(p)
        if cnt:
            program.emit([CMD_CNT_CHECK, p, 1 if p in strict else 0], "interval records of probe %d" % p)
    for p in probes:
        full_readout(program, p, histogram)
    program.emit([CMD_TRACE_FLITS], "TRACE_FLITS against the flits seen")


# CASES

def case_workload(windows):
    program = Program("workload", 11, windows)
    program.configure_top(MIN_CREDITS, 0x00AB_CDEF_0000, 0x3C)
    windows_by_probe = []
    for p in range(PROBES):
        control = WCTRL_ENABLE | WCTRL_TRACE
        if p & 1:
            control |= WCTRL_PAYLOAD | ((p >> 1) << 4)
        windows_by_probe.append([(0, MASK48, 0, 0, control)])
        program.configure_probe(p, CTRL_COUNT | CTRL_TRACE | CTRL_CNT_RECORD, windows_by_probe[p])

    # probe 7 counts one interval over more than 1024 full-rate cycles
    for p in range(PROBES):
        program.write(probe_address(p, P_INTERVAL), 1300 if p == 7 else 256, "probe %d INTERVAL" % p)
    full_rate = program.profile(lat_lo=0, lat_hi=60, orphan_pct=8, beat_pct=24, write_pct=80, far_pct=24)
    cycles = 1200
    program.traffic(cycles, full_rate, TRAFFIC_MEASURE)
    program.sweep(128)
    program.finish_trace()
    closing(program, cnt=True)
    program.emit([CMD_TS_COVERAGE, PROBES, 32], "records of all eight probes at one timestamp a cycle")
    program.read(TOP_CREDITS, MIN_CREDITS, comment="CREDITS all returned")
    program.emit([CMD_FIGURES, cycles], "figures")

    # One credit short of the minimum, a credit loop of the specified length gives 12 flits in 13 cycles. The
    # NoC then holds every flit until the monitor has spent all its credits, so the first credit it returns
    # times the loop.
    for p in range(PROBES):
        program.configure_probe(p, CTRL_COUNT | CTRL_TRACE, windows_by_probe[p])
    program.write(TOP_CTRL, 0x0000FF00, "trace output off")
    program.write(TOP_CREDITS, MIN_CREDITS - 1, "CREDITS")
    program.write(TOP_CTRL, 0x0000FF01, "trace output on")
    program.scoreboard_top()
    program.traffic(cycles, full_rate, TRAFFIC_MEASURE)
    program.traffic(300, full_rate)
    program.at(cycles + 100)
    program.emit([CMD_STALL, 1], "NoC holds every class-3 flit")
    program.at(cycles + 140)
    program.emit([CMD_STALL, 0], "NoC returns credits again")
    program.sweep(128)
    program.finish_trace()
    program.emit([CMD_RATE], "trace flits per cycle one credit short of the minimum")
    program.emit([CMD_CREDIT_LOOP], "first flit after a credit came back to a monitor that had none")
    for p in range(PROBES):
        program.digest(p)
    for p in range(PROBES):
        program.check_records(p)
    program.emit([CMD_TRACE_FLITS], "TRACE_FLITS against the flits seen")
    program.read(TOP_CREDITS, MIN_CREDITS - 1, comment="CREDITS all returned")
    program.end()
    return program


def case_registers(windows):
    program = Program("registers", 12, windows)
    top_rw = [
        (TOP_CTRL, 0x0000FF00, 0x0000FF01),
        (TOP_TRACE_BASE_LO, 0, 0xFFFFFFE0),
        (TOP_TRACE_BASE_HI, 0, 0x0000FFFF),
        (TOP_TRACE_SRC, 0, 0x000000FF),
        (TOP_TRIG_CTRL, 0, 0x00000F0F),
    ]
    program.read(TOP_ID, ID_TOP, comment="ID")
    for address, reset, mask in top_rw:
        program.read(address, reset, comment="reset value 0x%03x" % address)
    program.read(TOP_TRIG_STATUS, 0, comment="TRIG_STATUS")
    program.read(TOP_TRACE_FLITS, 0, comment="TRACE_FLITS")
    program.read(TOP_TS_HI, 0, comment="TS_HI")
    program.emit([CMD_TIMESTAMP], "TS_LO advances with noc_clk")
    for pattern in (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A):
        for address, reset, mask in top_rw:
            value = pattern & ~0x30000 if address == TOP_TRIG_CTRL else pattern
            program.write(address, value)
            program.read(address, value & mask)
    program.write(TOP_TRIG_CTRL, 0x20000, "soft trigger")
    program.read(TOP_TRIG_STATUS, 0x100001, comment="TRIG_STATUS after a soft trigger")
    program.read(TOP_TRIG_CTRL, 0, comment="TRIG_CTRL action bits read 0")
    program.emit([CMD_XTRIG_OUT, 0], "xtrig_out disabled")
    program.write(TOP_TRIG_CTRL, 0x10000, "rearm")
    program.read(TOP_TRIG_STATUS, 0, comment="TRIG_STATUS after rearm")
    program.write(TOP_ID, 0x12345678, "ID is read only")
    program.read(TOP_ID, ID_TOP)
    program.write(TOP_TRACE_FLITS, 0x55, "TRACE_FLITS is read only")
    program.read(TOP_TRACE_FLITS, 0)
    for offset in (0x02C, 0x100, 0xFFC):
        program.write(offset, 0xFFFFFFFF, "no register")
        program.read(offset, 0)
    program.write(TOP_CTRL, 0x0000FF00)
    for value in (0xC3, 0x3C, 0x0C):
        program.write(TOP_CREDITS, value)
        program.read(TOP_CREDITS, value)
    program.write(TOP_CTRL, 0x0000FF01, "trace output on")
    program.write(TOP_CREDITS, 0x55, "ignored while trace output is on")
    program.read(TOP_CREDITS, 0x0C)
    program.write(TOP_CTRL, 0x0000FF00)

    # unmapped addresses and sizes
    for address in (0x9000, 0xA124, 0xFFFC):
        program.emit([CMD_READ_ERROR, address], "unmapped read 0x%04x" % address)
        program.emit([CMD_WRITE_ERROR, address, 0], "unmapped write 0x%04x" % address)
    for size, write in ((0, 0), (1, 1), (3, 0)):
        program.emit([CMD_SIZE_ERROR, TOP_TRACE_SRC, size, write], "size %d" % size)
    for low, write in ((1, 1), (2, 0), (3, 1)):
        program.emit([CMD_SIZE_ERROR, TOP_TRACE_SRC + low, 2, write], "misaligned word access")
        program.emit([CMD_SIZE_ERROR, probe_address(5, P_INTERVAL) + low, 2, write], "misaligned probe access")
    program.read(TOP_TRACE_SRC, program.top["src"], comment="size errors wrote nothing")
    program.read(probe_address(5, P_INTERVAL), 0, comment="misaligned writes wrote nothing")

    # probe registers: reset values, then patterns written to every register before any is read back; the
    # soft trigger closed the empty buffer 0, and the rearm opened the buffer not filled last
    check_reset_values(program, top=False, status=0x8)
    for p in range(PROBES):
        # the second pass writes the complement of the first, so every bit is read back as 1 and as 0
        first = {offset: ((0x5A5A5A5A + p * 0x01010101) + offset * 0x00010203) & MASK32
                 for offset, mask in probe_rw(program.windows)}
        passes = [first, {offset: ~value & MASK32 for offset, value in first.items()}]
        passes[0][P_CTRL] = (0x5A5A5A5A + p * 0x01010101) & MASK32 & ~CTRL_COUNT
        passes[1][P_CTRL] = (0xA5A5A5A5 ^ (p << 3)) & MASK32 & ~CTRL_COUNT
        for values in passes:
            for offset, mask in probe_rw(program.windows):
                program.write(probe_address(p, offset), values[offset], "probe %d 0x%03x" % (p, offset))
            for offset, mask in probe_rw(program.windows):
                program.read(probe_address(p, offset), values[offset] & mask, comment="probe %d 0x%03x" % (p, offset))
        for offset in (P_ID, P_REQ_SEEN, P_REC_DROPPED, P_LAT_MIN):
            program.write(probe_address(p, offset), 0x00C0FFEE, "read only")
        program.read(probe_address(p, P_ID), probe_id(program.windows))
        program.read(probe_address(p, P_REQ_SEEN), 0)
        program.read(probe_address(p, P_LAT_MIN), MASK32)
        for offset in (0x005, 0x03F, 0x046, 0x087, 0x0C3, 0x0C8, 0x3FF):
            program.write(probe_address(p, offset), MASK32, "probe %d no register" % p)
            program.read(probe_address(p, offset), 0)
        for offset, mask in probe_rw(program.windows):
            program.write(probe_address(p, offset), 0, "probe %d clear" % p)

    # trace header: base near the top of the address space, two probes masked off
    program.probes = [Probe(p, program.windows) for p in range(PROBES)]
    base = 0xFFFF_FFFF_FF00
    program.configure_top(MIN_CREDITS, base, 0xA7, probe_enable=0xB7)
    for p in range(PROBES):
        program.configure_probe(p, CTRL_COUNT | CTRL_TRACE | CTRL_CNT_RECORD,
                                [(0, MASK48, 0, 0, WCTRL_ENABLE | WCTRL_TRACE)], interval=40 + 3 * p)
    light = program.profile(req_pct=64, rsp_pct=64, lat_lo=2, lat_hi=30)
    program.traffic(200, light)
    program.sweep(128)
    for p in range(PROBES):
        program.write(probe_address(p, P_INTERVAL), 0, "probe %d INTERVAL off" % p)
    program.drain()
    program.flush_all()
    program.drain()
    program.write(TOP_CTRL, 0x0000FF01, "probes 3 and 6 back on")
    program.scoreboard_top()
    program.finish_trace(stop_intervals=False)
    closing(program, histogram=False, cnt=True, strict=range(PROBES))

    # a read in the data phase of a write, at both ends of the strip and beside the top region
    def window1(probe, offset):
        return probe_address(probe, offset + 8)

    program.pipeline([("w", window1(0, P_BASE_LO), 0x13579BDF), ("r", window1(0, P_BASE_LO))])
    program.pipeline([("w", window1(7, P_BASE_LO), 0x2468ACE0), ("r", window1(7, P_BASE_LO))])
    program.pipeline([("w", probe_address(3, P_HIST_INDEX), 0x2A), ("r", probe_address(3, P_HIST_INDEX))])
    program.pipeline([("w", window1(0, P_MATCH), 0xA55A), ("r", window1(7, P_MATCH)), ("w", window1(7, P_MATCH), 0x5AA5),
                      ("r", window1(0, P_MATCH)), ("r", window1(7, P_MATCH))])
    program.pipeline([("w", window1(4, P_LIMIT_LO), 0x11112222), ("w", window1(3, P_LIMIT_LO), 0x33334444),
                      ("r", window1(4, P_LIMIT_LO)), ("r", window1(3, P_LIMIT_LO))])
    program.pipeline([("w", window1(7, P_BASE_LO), 0xECA86420), ("r", window1(0, P_BASE_LO)),
                      ("r", window1(7, P_BASE_LO))])
    program.end()
    return program


def case_filter(windows):
    program = Program("filter", 13, windows)
    program.configure_top(MIN_CREDITS, 0x0000_2000_0000, 0x11)

    # four kinds of window, rotated so that every window the probe has takes every kind on some probe
    edges_by_probe = []
    for p in range(PROBES):
        base0 = 0x0000_1000_0000 + p * 0x100000
        # every kind compares some source bits, bit 4 among them on every probe
        kinds = [
            (base0, base0 + 0x3FFF, 0x10 ^ (p << 1), 0x10 | (1 << ((p + 5) & 7)), WCTRL_ENABLE | WCTRL_TRACE),
            (base0 + 0x2000, base0 + 0x5FFF, 0x40 | p, 0x30 | (1 << (p & 7)), WCTRL_ENABLE | WCTRL_TRACE
             | WCTRL_PAYLOAD | 0x10),
            (base0 + 0x1000, base0 + 0x10FF, 0x01, 0x01, WCTRL_ENABLE | (WCTRL_TRACE if p & 1 else 0)),
            (0xFFFF_0000_0000 + p, MASK48, 0x80, 0x80, (WCTRL_ENABLE if p != 3 else 0) | WCTRL_TRACE | 0x30
             | WCTRL_PAYLOAD),
        ]
        order = [(p + k) % 4 for k in range(4)]
        program.configure_probe(p, CTRL_COUNT | CTRL_TRACE | CTRL_ORPHAN_TRACE, [kinds[k] for k in order])
        present = order[:windows]
        edges = [kinds[k][0] for k in present] + [(kinds[k][1] + 1) & MASK48 for k in present]
        edges_by_probe.append(edges[:4])
    profiles = []
    for p in range(PROBES):
        edges = edges_by_probe[p]
        base0 = 0x0000_1000_0000 + p * 0x100000
        fields = {"req_pct": 160, "rsp_pct": 128, "lat_lo": 0, "lat_hi": 24, "orphan_pct": 20,
                  "posted_pct": 30, "write_pct": 60, "far_pct": 6, "edge_pct": 170,
                  "base_lo": (base0 - 0x800) & MASK32, "base_hi": base0 >> 32, "span_bits": 9}
        for e in range(4):
            fields["edge%d_lo" % e] = edges[e] & MASK32
            fields["edge%d_hi" % e] = edges[e] >> 32
        if p == 2:
            fields["base_lo"] = 0xFFFF_0000
            fields["base_hi"] = 0xFFFF
            fields["span_bits"] = 27
        profiles.append(program.profile(**fields))
    program.traffic(600, profiles)
    program.sweep(128)
    program.finish_trace(stop_intervals=False)
    closing(program)
    for w in range(windows):
        if sum(1 for p in range(PROBES) if program.probes[p].hits[w]) < PROBES - 1:
            raise RuntimeError("filter case: window %d is hit on too few probes" % w)
    program.end()
    return program


def case_tracker(windows):
    program = Program("tracker", 14, windows)
    program.configure_top(MIN_CREDITS, 0x0000_3000_0000, 0x22)

    # counting is off in probes 6 and 7: everything is counted, nothing is binned
    for p in range(PROBES):
        settings = [(0x0000_4000_0000, 0x0000_4000_FFFF, 0, 0, WCTRL_ENABLE | WCTRL_TRACE),
                    (0, MASK48, 0, 0, WCTRL_ENABLE | (WCTRL_TRACE if p < 4 else 0))]
        ctrl = (CTRL_COUNT if p < 6 else 0) | CTRL_TRACE | CTRL_ORPHAN_TRACE
        program.configure_probe(p, ctrl, settings)
    lags = [(1, 1), (2, 2), (0, 0), (0, 2), (0, 3), (1, 2), (0, 6), (3, 9)]
    profiles = []
    for p in range(PROBES):
        lo, hi = lags[p]
        profiles.append(program.profile(req_pct=200 if p < 4 else 256, rsp_pct=256, lat_lo=lo, lat_hi=hi,
                                        tag_mask=0x07 if p != 7 else 0x03, beat_pct=40, posted_pct=24,
                                        write_pct=60, orphan_pct=12, far_pct=30, span_bits=11))
    program.traffic(500, profiles)
    program.sweep(8)
    program.finish_trace(stop_intervals=False)
    closing(program)

    # counting stages: counters cleared in mid-traffic, each must have restarted at its own stage
    for p in range(PROBES):
        program.write(probe_address(p, P_CTRL), CTRL_COUNT if p < 6 else 0, "probe %d trace off" % p)
        program.scoreboard_probe(p)
    mixed = program.profile(req_pct=200, rsp_pct=220, lat_lo=0, lat_hi=9, tag_mask=0x0F, beat_pct=40,
                            posted_pct=24, write_pct=60, orphan_pct=12, class3_pct=20, far_pct=30, span_bits=11)
    program.traffic(700, mixed)
    program.at(100)
    for p in range(PROBES):
        program.clear_in_traffic(p)
    program.settle()
    for p in range(PROBES):
        program.emit([CMD_STAGES, p], "probe %d counters restarted at their stages" % p)
    program.end()
    return program


def case_histogram(windows):
    program = Program("histogram", 15, windows)
    program.configure_top(MIN_CREDITS, 0x0000_5000_0000, 0x33)

    # windows of 2 KB in a row and a last one over all of them, so each one is the first match somewhere
    base = 0x0000_4000_0000
    for p in range(PROBES):
        settings = [(base + 0x800 * w, base + 0x800 * w + 0x7FF, 0, 0, WCTRL_ENABLE) for w in range(windows - 1)]
        settings.append((base, base + 0xFFFF, 0, 0, WCTRL_ENABLE))
        if p < 2:
            settings[0] = settings[0][:4] + (WCTRL_ENABLE | WCTRL_TRACE,)
        program.configure_probe(p, CTRL_COUNT | CTRL_TRACE, settings)
    shapes = [
        dict(lat_lo=5, lat_hi=5, span_bits=6),
        dict(lat_lo=7, lat_hi=8, span_bits=7),
        dict(lat_lo=4, lat_hi=7, rsp_pct=128, span_bits=6),
        dict(lat_lo=16, lat_hi=31, write_pct=128, span_bits=7),
        dict(lat_lo=2, lat_hi=3, span_bits=8),
        dict(lat_lo=0, lat_hi=1, beat_pct=64, span_bits=7),
        dict(lat_lo=64, lat_hi=255, span_bits=8),
        dict(lat_lo=0, lat_hi=200, req_pct=128, rsp_pct=200, span_bits=9, orphan_pct=16),
    ]
    profiles = [program.profile(**shape) for shape in shapes]
    program.traffic(400, profiles)
    program.sweep(128)

    # long latencies: requests, a known idle gap, then every tag answered
    long_wait = program.profile(req_pct=256, rsp_pct=0, tag_mask=0x7F, span_bits=6)
    program.traffic(48, long_wait)
    program.idle(1100)
    program.sweep(128)
    program.finish_trace(stop_intervals=False)
    closing(program, histogram=False)
    for w in range(windows):
        if not any(program.probes[p].lat_count[w] for p in range(PROBES)):
            raise RuntimeError("histogram case: window %d never binned" % w)
    for p in range(PROBES):
        program.write(probe_address(p, P_CTRL), CTRL_TRACE, "probe %d counting off" % p)
        program.check_histogram(p, extra_zero=1)

    # a clear is judged on count_enable before the write: with counting on, a clear is ignored whether or not
    # the same write stops counting; HIST_READS reads 0 while counting
    for p in range(PROBES):
        model = program.probes[p]
        index = next(i for i in range(128) if model.hist_reads[i] or model.hist_writes[i])
        program.write(probe_address(p, P_CTRL), CTRL_COUNT, "probe %d counting on" % p)
        program.write(probe_address(p, P_CTRL), CTRL_COUNT | CTRL_HIST_CLEAR, "probe %d clear ignored" % p)
        program.write(probe_address(p, P_HIST_INDEX), index, "probe %d HIST_INDEX" % p)
        program.read(probe_address(p, P_HIST_READS), 0, comment="probe %d reads 0 while counting" % p)
        program.read(probe_address(p, P_HIST_WRITES), 0, comment="probe %d reads 0 while counting" % p)
        program.write(probe_address(p, P_CTRL), CTRL_HIST_CLEAR, "probe %d stop and clear, ignored" % p)
        program.read(probe_address(p, P_STATUS), 0, 0x3, comment="probe %d STATUS, no clear running" % p)
        program.probe_read(p, P_HIST_READS, "HIST_READS kept")
        program.probe_read(p, P_HIST_WRITES, "HIST_WRITES kept")
    for p in range(PROBES):
        program.check_statistics(p)

    # a write that enables counting and clears from a stopped state starts the clear
    used = {}
    for p in range(PROBES):
        model = program.probes[p]
        used[p] = [i for i in range(128) if model.hist_reads[i] or model.hist_writes[i]][:3]
        clear = CTRL_HIST_CLEAR | (CTRL_COUNT if p & 1 else 0)
        program.write(probe_address(p, P_CTRL), clear, "probe %d clear" % p)
        program.emit([CMD_BUSY, p], "probe %d STATUS.hist_busy during the clear" % p)
    program.idle(200)
    for p in range(PROBES):
        program.write(probe_address(p, P_CTRL), 0, "probe %d counting off" % p)
        program.check_histogram(p, indices=used[p])
        program.check_statistics(p)

    # a response decided in the pulse cycle of such a clear
    program.clear_sweep(0, base)

    # reads of a cleared word from inside the clear to past its end
    program.clear_readout(0, base)
    program.end()
    return program


def case_class3(windows):
    program = Program("class3", 16, windows)
    program.configure_top(MIN_CREDITS, 0x0000_6000_0000, 0x44)
    for p in range(PROBES):
        program.configure_probe(p, CTRL_COUNT | CTRL_TRACE | CTRL_ORPHAN_TRACE | CTRL_CNT_RECORD,
                                [(0, MASK48, 0, 0, WCTRL_ENABLE | WCTRL_TRACE)], interval=100)
    profiles = [program.profile(req_pct=256 - 20 * p, rsp_pct=256 - 10 * p, class3_pct=30 + 25 * p, lat_lo=0,
                                lat_hi=20, posted_pct=20, tag_mask=0x1F) for p in range(PROBES)]
    program.traffic(500, profiles)
    program.sweep(32)
    program.finish_trace()
    closing(program, cnt=True)
    program.end()
    return program


def case_trace(windows):
    program = Program("trace", 17, windows)
    program.configure_top(6, 0x0000_7000_0000, 0x55)
    for p in range(PROBES):
        control = WCTRL_ENABLE | WCTRL_TRACE | WCTRL_PAYLOAD | ((p & 3) << 4)
        ctrl = CTRL_COUNT | CTRL_TRACE | CTRL_CNT_RECORD | (CTRL_ORPHAN_TRACE if p % 2 == 0 else 0)
        settings = [(0x0000_4000_0000, 0x0000_4000_1FFF, 0, 0, WCTRL_ENABLE | WCTRL_TRACE),
                    (0, MASK48, 0, 0, control)]
        program.configure_probe(p, ctrl, settings, interval=64 + 16 * p)
    heavy = program.profile(lat_lo=0, lat_hi=90, orphan_pct=20, beat_pct=30, far_pct=60, posted_pct=20)
    requests = program.profile(req_pct=256, rsp_pct=24, lat_lo=0, lat_hi=90, span_bits=8)
    light = program.profile(req_pct=40, rsp_pct=40, lat_lo=0, lat_hi=120, orphan_pct=20, far_pct=30)
    program.traffic(450, heavy)
    program.traffic(550, requests)
    program.idle(4200)
    program.traffic(60, light)
    program.sweep(128)
    program.at(500)
    program.emit([CMD_FAIRNESS, 0], "round robin window opens, every probe waiting")
    program.at(900)
    program.emit([CMD_FAIRNESS, 1], "round robin window closes")
    program.finish_trace()
    closing(program, cnt=True)
    full_pairs(program)
    flush_held_bits(program, 0)
    program.end()
    return program


def flush_held_bits(program, probe):
    """A flush must close a buffer that holds a record before its first word is written. Each trial puts a single
    orphan RSP_FULL (six halfwords) into a fresh buffer and writes flush and clear_counters in one CTRL write,
    while a posted request runs in every tap cycle so that the bench can place the flush from REQ_SEEN. The record
    moves one cycle a trial across the write, so that some trials put it just before the flush and the rest
    after it, whatever the latency of the register crossing."""
    ctrl = CTRL_TRACE | CTRL_ORPHAN_TRACE
    program.configure_probe(probe, ctrl, [])
    program.write(probe_address(probe, P_CTRL), ctrl | CTRL_FLUSH, "probe %d flush" % probe)
    program.drain()
    length = 48
    for trial in range(24):
        flits = {}
        for cycle in range(length):
            request = {"cls": 0, "address": 0x0000_4000_0000 + 0x40 * cycle, "tag": cycle, "src": 0x11,
                       "op": OP_POSTED, "length": 1, "qos": 0, "user": 0, "seed": 0x7700 + cycle}
            response = None
            if cycle == trial:
                response = {"cls": 0, "tag": 0x40 + trial, "src": 0x22, "status": 0, "last": 1, "user": 1,
                            "seed": 0x7800 + trial}
            flits[(probe, cycle)] = (request, response, False)
        program.emit([CMD_FLUSH_HELD, probe, 0, 0, 0], "probe %d filling buffer before the trial" % probe)
        program.directed(length, flits)
        program.write(probe_address(probe, P_CTRL), ctrl | CTRL_FLUSH | CTRL_CLEAR_COUNTERS,
                      "probe %d flush and clear in mid-stream" % probe, settle=False)
        program.settle()
        program.emit([CMD_FLUSH_HELD, probe, 1, trial, length], "probe %d flush trial %d" % (probe, trial))
        program.write(probe_address(probe, P_CTRL), ctrl | CTRL_FLUSH, "probe %d flush what the trial left" % probe)
        program.drain()
    program.digest(probe)
    program.emit([CMD_FLUSH_HELD, probe, 2, 0, 0], "probe %d trial records in the trace" % probe)


def full_pairs(program):
    """An RSP and a REQ record of one tap cycle, both in the full form, in each combination of payload. Each
    response answers the request of the pair before, PAIR_GAP cycles earlier, so no RSP delta reaches it, and
    each request lies far outside the address delta of the request before. The windows stay as the trace case
    set them: window 0 traces 0x4000_0000 to 0x4000_1FFF without payload, window 1 every address with payload.
    Every probe writes CTRL bit 4, which a0 ignores. In b0 it is crc_enable, so the RSP record of the first pair,
    which has no payload, keeps its CRC, and in the second pair the CRC gives way to the REQ record's payload on
    even probes only."""
    for p in range(PROBES):
        settings = [(w.base, w.limit, w.match_id, w.mask, w.control) for w in program.probes[p].windows]
        program.configure_probe(p, CTRL_COUNT | CTRL_TRACE | CTRL_BIT4, settings)

    def request(tag, address, seed):
        return {"cls": 0, "address": address, "tag": tag, "src": 0x30 + tag, "op": OP_READ, "length": 1, "qos": 2,
                "user": 1, "seed": seed}

    def response(tag, seed):
        return {"cls": 1, "tag": tag, "src": 0x50 + tag, "status": 0, "last": 1, "user": 2, "seed": seed}

    plain = 0x0000_4000_0000
    flits = {}
    for p in range(PROBES):
        seed = 0x9000 + 0x100 * p
        second = 0x0000_5800_0000 if p % 2 == 0 else plain + 0x40
        flits[(p, 0)] = (request(0x11, plain, seed), None, False)
        flits[(p, PAIR_GAP)] = (request(0x12, 0x0000_5000_0000, seed + 1), response(0x11, seed + 2), False)
        flits[(p, 2 * PAIR_GAP)] = (request(0x13, second, seed + 3), response(0x12, seed + 4), False)
        flits[(p, 2 * PAIR_GAP + 3)] = (None, response(0x13, seed + 5), False)
    program.directed(2 * PAIR_GAP + 4, flits)
    program.finish_trace(stop_intervals=False)
    for p in range(PROBES):
        program.digest(p)
    for p in range(PROBES):
        program.check_records(p)


def case_freeze(windows):
    program = Program("freeze", 18, windows)
    program.configure_top(MIN_CREDITS, 0x0000_8000_0000, 0x66)
    trigger_base = 0x0000_F000_0000
    for p in range(PROBES):
        settings = [(0x0000_4000_0000, 0x0000_4FFF_FFFF, 0, 0, WCTRL_ENABLE | WCTRL_TRACE),
                    (trigger_base + 0x100 * p, trigger_base + 0x100 * p + 0xFF, 0, 0,
                     WCTRL_ENABLE | WCTRL_TRACE | WCTRL_TRIGGER)]
        program.configure_probe(p, CTRL_COUNT | CTRL_TRACE | CTRL_ORPHAN_TRACE, settings)
    program.write(TOP_TRIG_CTRL, 0x0F0F, "xtrig enables")
    normal = program.profile(req_pct=80, rsp_pct=80, lat_lo=0, lat_hi=30, tag_mask=0x1F, fresh=1)
    triggered = []
    for p in range(PROBES):
        triggered.append(program.profile(req_pct=80, rsp_pct=80, lat_lo=0, lat_hi=30, tag_mask=0x1F, fresh=1,
                                         trigger_index=45 + 3 * p, trigger_lo=(trigger_base + 0x100 * p + 0x40)
                                         & MASK32, trigger_hi=trigger_base >> 32))
    for source in list(range(PROBES)) + [FREEZE_XTRIG + k for k in range(4)] + [FREEZE_SOFT]:
        if source < PROBES:
            profiles = [triggered[p] if p == source else normal for p in range(PROBES)]
            program.traffic(96 + (source & 1), profiles)
            program.sweep(32)
        else:
            program.traffic(300, normal)
            program.sweep(32)
            program.at(120)
            if source == FREEZE_SOFT:
                program.write(TOP_TRIG_CTRL, 0x20F0F, "soft trigger", settle=False)
            else:
                program.emit([CMD_XTRIG, 1 << (source - FREEZE_XTRIG), 12], "xtrig_in pulse, 12 fabric cycles")
        program.drain()
        program.emit([CMD_XTRIG_OUT, 0xF], "xtrig_out while frozen")
        status = 1
        if source < PROBES:
            status |= 1 << (8 + source)
        elif source < FREEZE_SOFT:
            status |= 1 << (16 + source - FREEZE_XTRIG)
        else:
            status |= 1 << 20
        program.read(TOP_TRIG_STATUS, status, comment="TRIG_STATUS")
        for p in range(PROBES):
            program.read(probe_address(p, P_STATUS), 1, comment="probe %d frozen, drained, no buffer filling" % p)
        program.emit([CMD_FREEZE_CHECK, source, FREEZE_LAST_ACCEPTED], "records stop at the freeze")
        program.write(TOP_TRIG_CTRL, 0x10F0F, "rearm")
        program.read(TOP_TRIG_STATUS, 0, comment="TRIG_STATUS after rearm")
        program.emit([CMD_XTRIG_OUT, 0x0], "xtrig_out after rearm")
    freeze_at_worst_fill(program, trigger_base)
    program.emit([CMD_PAD_CHECK], "a frozen buffer closed with an odd word count")
    for p in range(PROBES):
        program.digest(p)
    for p in range(PROBES):
        program.check_counters(p)
        program.check_statistics(p)
    program.emit([CMD_TRACE_FLITS], "TRACE_FLITS against the flits seen")
    program.end()
    return program


def freeze_at_worst_fill(program, trigger_base):
    """The records of the tap cycle before the trigger's reach the packer with trig_freeze, so the tap cycle two
    before the trigger's (the pair cycle) is the last whose records are accepted. Probes 0 to 3 take a full RSP and a full REQ with
    payload there, 368 bits, which the room rule admits only while the packer holds nothing, so 240 bits are held
    when the freeze arrives. Probes 4 and 6 hold 112 bits before that cycle and take an RSP_DELTA and a REQ_FULL.
    Probes 0, 2 and 6 close with an odd word count. The first RSP of each probe comes 4,096 or more cycles after
    its last data record, so it takes the full form.

    Probe 5 instead fills a buffer to its 254th word in the cycle before the pair cycle, with twelve halfwords
    held, so the buffer closes with two padded words while the other one opens and takes the pair. The freeze
    then meets the second padded word and the new buffer's close waits a cycle, which gives the latest RAM write.
    Probe 7 runs the same fill one cycle later, so its full buffer closes together with the freeze and nothing
    waits. A freeze that came one cycle later would take probe 7 to the waiting close instead."""
    trigger = 4102
    pair = trigger + FREEZE_LAST_ACCEPTED
    fill_probes = {5: 0, 7: 1}
    for p in range(PROBES):
        control = WCTRL_ENABLE | WCTRL_TRACE | ((p & 3) << 4) | (WCTRL_PAYLOAD if p < 4 else 0)
        trigger_window = (trigger_base + 0x100 * p, trigger_base + 0x100 * p + 0xFF, 0, 0,
                          WCTRL_ENABLE | WCTRL_TRACE | WCTRL_TRIGGER | WCTRL_PAYLOAD | (((p + 1) & 3) << 4))
        program.configure_probe(p, CTRL_COUNT | CTRL_TRACE | (CTRL_ORPHAN_TRACE if p in fill_probes else 0),
                                [(0x0000_4000_0000, 0x0000_4FFF_FFFF, 0, 0, control), trigger_window])

    def request(tag, address, op=OP_READ, seed=0):
        return {"cls": 0, "address": address, "tag": tag, "src": 0x20 + tag, "op": op, "length": 1, "qos": 1,
                "user": 2, "seed": seed}

    def response(tag, seed=0):
        return {"cls": 1, "tag": tag, "src": 0x40 + tag, "status": 1, "last": 1, "user": 3, "seed": seed}

    # halfwords a cycle on the fill probes: 15 in a fresh buffer, then 9, 9 and (9, 9, 9, 5) over and over,
    # which holds 10, 11, 12 and 9 halfwords in turn and writes the 254th word with 12 held
    flits = {}
    for p, delay in fill_probes.items():
        fill_start = pair - 254 + delay
        for index in range(fill_start, pair + 1 + delay):
            step = index - fill_start
            posted = request(step & 0x7F, 0x0000_4000_4000 + 0x20 * step, OP_POSTED, 0x5000 + step)
            orphan = response(96 + (step & 0x1F), 0x5800 + step)
            if step == 0 or step == 254 or step < 3 or (step - 3) % 4 != 3:
                flits[(p, index)] = (posted, orphan, False)
            else:
                flits[(p, index)] = (posted, None, False)

    for p in range(PROBES):
        seed = 0x1000 * (p + 1)
        if p in fill_probes:
            for index in range(pair + 1 + fill_probes[p], trigger + 13):
                flits[(p, index)] = (request(10 + index - pair, 0x0000_4000_3000 + 0x20 * index, OP_WRITE,
                                             seed + index), None, False)
            continue
        flits[(p, 0)] = (request(5, 0x0000_4000_1000, seed=seed + 1), None, False)
        if p in (1, 3, 4, 6):
            flits[(p, 1)] = (request(6, 0x0000_4000_1040, seed=seed + 2), None, False)
        if p == 6:
            flits[(p, 2)] = (request(8, 0x0000_4000_1080, seed=seed + 3), None, False)
        if p < 4:
            flits[(p, pair)] = (request(9, 0x0000_4800_0000 + 0x100 * p, seed=seed + 4), response(5, seed + 5), False)
        else:
            flits[(p, pair - 1)] = (request(7, 0x0000_4800_0000, seed=seed + 6), response(5, seed + 7), False)
            flits[(p, pair)] = (request(9, 0x0000_4000_2000, seed=seed + 8), response(6, seed + 9), False)

        # records that the freeze must discard, from the tap cycle after the pair on, and the trigger
        for index in range(pair + 1, trigger + 13):
            flits[(p, index)] = (request(10 + index - pair, 0x0000_4000_3000 + 0x20 * index, OP_WRITE, seed + index),
                                 response(9, seed) if index == trigger + 3 else None, False)
        if p == 0:
            flits[(p, trigger)] = (request(10, trigger_base + 0x40, seed=seed + 10), None, True)
    triggers = program.directed(trigger + 14, flits)
    if triggers != [(0, trigger)]:
        raise RuntimeError("worst fill: triggers %s" % triggers)

    program.drain()
    program.read(TOP_TRIG_STATUS, 1 | (1 << 8), comment="TRIG_STATUS, frozen by probe 0")
    for p in range(PROBES):
        program.read(probe_address(p, P_STATUS), 1, comment="probe %d frozen, drained, no buffer filling" % p)
    program.emit([CMD_FREEZE_CHECK, 0, FREEZE_LAST_ACCEPTED], "records stop at the freeze")
    full_pair = FILL_CHECK | FILL_RSP_FULL | FILL_RSP_PAYLOAD | FILL_REQ_FULL | FILL_REQ_PAYLOAD
    codes = [full_pair] * 4 + [FILL_CHECK | FILL_REQ_FULL] * 4
    codes[5] = FILL_CHECK | FILL_RSP_FULL | FILL_REQ_FULL
    codes[7] = FILL_CHECK
    program.emit([CMD_FREEZE_FILL, 0, trigger - pair] + codes,
                 "the pair of the tap cycle two before the trigger's is the last written")
    program.emit([CMD_ZERO_WORD, 0xFF, 0x45], "odd word counts end with the zero word")
    program.write(TOP_TRIG_CTRL, 0x10F0F, "rearm")
    program.read(TOP_TRIG_STATUS, 0, comment="TRIG_STATUS after rearm")


def case_noc_reset(windows):
    program = Program("noc_reset", 19, windows)
    program.configure_top(MIN_CREDITS, 0x0000_9000_0000, 0x77)
    for p in range(PROBES):
        control = WCTRL_ENABLE | (WCTRL_TRACE if p == 0 else 0)
        program.configure_probe(p, CTRL_COUNT | CTRL_TRACE, [(0, MASK48, 0, 0, control)])

    # a few flits held by the NoC, so the counter is neither full nor empty at the reset
    few = program.profile(req_pct=24, rsp_pct=24, lat_lo=0, lat_hi=20)
    quiet = program.profile(kind=PROFILE_IDLE)
    program.traffic(40, [few] + [quiet] * 7)
    program.sweep(128)
    program.emit([CMD_STALL, 1], "NoC holds class-3 credits")
    program.flush_all()
    program.drain()

    # every register and counter away from its reset value, buffers full, trace output off
    program.write(TOP_CTRL, 0x0000FF00, "trace output off")
    program.write(TOP_TRACE_BASE_LO, 0x12345660, "TRACE_BASE_LO")
    program.write(TOP_TRACE_BASE_HI, 0xBEEF, "TRACE_BASE_HI")
    program.write(TOP_TRIG_CTRL, 0x0F0F, "TRIG_CTRL")
    for p in range(PROBES):
        settings = [(0x0000_4000_0000 - 0x10 * w, 0x0000_4000_FFFF + 0x10 * w, 0, 0,
                     WCTRL_ENABLE | WCTRL_TRACE | WCTRL_PAYLOAD | (w << 4)) for w in range(WINDOWS_MAX)]
        program.configure_probe(p, CTRL_COUNT | CTRL_TRACE | CTRL_CNT_RECORD | CTRL_ORPHAN_TRACE, settings,
                                interval=50)
        program.write(probe_address(p, P_HIST_INDEX), 0x55, "probe %d HIST_INDEX" % p)
    busy = program.profile(lat_lo=0, lat_hi=40, orphan_pct=10, span_bits=10)
    program.traffic(620, busy)
    program.emit([CMD_NOC_RESET, 580, 96, 40, 0], "noc reset in mid-traffic; the NoC returns held credits meanwhile")
    program.noc_reset_done()
    program.read(TOP_CREDITS, MIN_CREDITS, comment="CREDITS kept and counted the returns")
    check_reset_values(program)

    # full trace after the reset, with the counter as it stands
    for p in range(PROBES):
        program.configure_probe(p, CTRL_COUNT | CTRL_TRACE | CTRL_CNT_RECORD,
                                [(0, MASK48, 0, 0, WCTRL_ENABLE | WCTRL_TRACE)], interval=80)
    program.write(TOP_TRACE_SRC, 0x78, "TRACE_SRC")
    program.write(TOP_CTRL, 0x0000FF01, "trace output on")
    program.scoreboard_top()
    after = program.profile(lat_lo=0, lat_hi=40, orphan_pct=10, req_pct=200, rsp_pct=200)
    program.traffic(300, after)
    program.sweep(128)
    program.finish_trace()
    closing(program, histogram=False, cnt=True)
    program.emit([CMD_TS_COVERAGE, PROBES, 1], "every probe's first record after the reset")
    program.read(TOP_CREDITS, MIN_CREDITS, comment="CREDITS")

    # Two noc resets while all eight probes drain at one flit a cycle, with eight flits between grant and
    # trace_valid. Flits granted but not sent are dropped and their credits given back, so every credit
    # is home once the NoC has returned the rest. Before each reset and after the last, the NoC holds every
    # flit for a while, so the monitor spends all the credits it believes it has.
    flood = program.profile(lat_lo=0, lat_hi=40, far_pct=40)
    program.write(TOP_CTRL, 0x0000FF01, "trace output on")
    for number in (1, 2):
        program.emit([CMD_STALL, 1], "NoC holds every class-3 flit")
        program.traffic(500, flood)
        program.at(100)
        program.emit([CMD_STALL, 0], "NoC returns credits again")
        program.emit([CMD_NOC_RESET, 440, 80, 0, RESET_BUSY | RESET_FULL_RATE],
                     "noc reset %d with trace flits granted and in flight" % number)
        program.noc_reset_done()
        program.idle(40)
        program.read(TOP_CREDITS, MIN_CREDITS, comment="CREDITS of the dropped flits given back")
        for p in range(PROBES):
            program.configure_probe(p, CTRL_COUNT | CTRL_TRACE, [(0, MASK48, 0, 0, WCTRL_ENABLE | WCTRL_TRACE)])
        program.write(TOP_CTRL, 0x0000FF01, "trace output on again")
        program.scoreboard_top()
    program.emit([CMD_STALL, 1], "NoC holds every class-3 flit")
    program.traffic(400, flood)
    program.at(100)
    program.emit([CMD_STALL, 0], "NoC returns credits again")
    program.sweep(128)
    program.finish_trace()
    closing(program, histogram=False)
    program.emit([CMD_TS_COVERAGE, PROBES, 1], "every probe's first record after the reset")
    program.read(TOP_CREDITS, MIN_CREDITS, comment="CREDITS after two resets at full rate")

    # a noc reset with no flit in flight
    program.write(TOP_CTRL, 0x0000FF00, "trace output off")
    program.emit([CMD_NOC_RESET, 0, 96, 0, RESET_QUIET], "noc reset with no flit in flight")
    program.noc_reset_done()
    program.read(TOP_CREDITS, MIN_CREDITS, comment="CREDITS unchanged")

    # counts and window statistics at full width after the reset
    # Each tag is answered 128 cycles after its request, in the cycle that reopens it, so the window that bins a
    # probe's responses sums about 125 a cycle and passes 2^24, the carry of the lower sum half, after about
    # 135,000 cycles. Probes 4 to 7 bin in window 1, because their window 0 takes only sources with bits 5:0 at
    # zero. Each snapshot of 68,000 cycles holds more than 65,536 requests, responses and hits.
    program.configure_top(MIN_CREDITS, 0x0000_B000_0000, 0x1B)
    for p in range(PROBES):
        first = (0, MASK48, 0, 0, WCTRL_ENABLE) if p < 4 else (0, MASK48, 0x00, 0x3F, WCTRL_ENABLE)
        program.configure_probe(p, CTRL_COUNT | CTRL_TRACE | CTRL_CNT_RECORD,
                                [first, (0, MASK48, 0, 0, WCTRL_ENABLE)], interval=68000)
    rotating = program.profile(lat_lo=128, lat_hi=128, class3_pct=2, rotate=1, fresh=1)
    program.traffic(138000, rotating)
    program.sweep(128)
    program.finish_trace()
    closing(program, cnt=True, strict=range(PROBES))
    for p in range(PROBES):
        binning = 0 if p < 4 else 1
        if program.probes[p].lat_sum[binning] < 1 << 24:
            raise RuntimeError("noc_reset case: the latency sum of probe %d window %d stays below 2^24" % (p, binning))

    # accesses in flight at every phase of the crossing
    program.write(TOP_CTRL, 0x0000FF00, "trace output off")
    program.write(TOP_TRACE_SRC, 0x5A, "TRACE_SRC")
    program.write(probe_address(2, P_INTERVAL), 0x1234, "probe 2 INTERVAL")
    for delay in range(0, 44, 2):
        if (delay // 2) % 2 == 0:
            words = [CMD_INFLIGHT, 0, delay, 1, TOP_TRACE_SRC, 0xC6, 0x5A, 0]
        else:
            words = [CMD_INFLIGHT, 0, delay, 0, probe_address(2, P_INTERVAL), 0, 0x1234, 0]
        program.emit(words, "noc reset %d cycles into an access" % delay)
        program.write(TOP_TRACE_SRC, 0x5A, "TRACE_SRC")
        program.write(probe_address(2, P_INTERVAL), 0x1234, "probe 2 INTERVAL")

    # A probe's answer passes the top's input register before the crossing takes it, so the reset meets probe
    # reads and writes in every cycle around the answer.
    for delay in range(10, 23):
        for write in (0, 1):
            words = [CMD_INFLIGHT, 0, delay, write, probe_address(2, P_INTERVAL), 0x4321 if write else 0, 0x1234, 0]
            program.emit(words, "noc reset %d cycles into a probe %s" % (delay, "write" if write else "read"))
            program.write(TOP_TRACE_SRC, 0x5A, "TRACE_SRC")
            program.write(probe_address(2, P_INTERVAL), 0x1234, "probe 2 INTERVAL")

    # A noc reset in every cycle of a read and of a write of the outermost probe, from resets that end before
    # the access reaches the noc side to resets after its answer, with internal resets of two cycles (the
    # shortest that a pulse of three cycles gives) and of 24.
    interval_7 = probe_address(7, P_INTERVAL)
    program.write(interval_7, 0x1234, "probe 7 INTERVAL")
    for edges in (2, 24):
        program.emit([CMD_RESET_SWEEP, 0], "sweep over a probe access opens")
        for delay in range(RESET_SWEEP_DELAYS):
            for write in (0, 1):
                program.emit([CMD_INFLIGHT, edges << 8, delay, write, interval_7, 0x4321 if write else 0, 0x1234, 0],
                             "noc reset of %d edges %d cycles into a probe %s" % (edges, delay,
                                                                                  "write" if write else "read"))
                program.write(interval_7, 0x1234, "probe 7 INTERVAL")
        program.emit([CMD_RESET_SWEEP, 1], "sweep closes")
    program.write(TOP_CREDITS, 3, "CREDITS")
    program.emit([CMD_INFLIGHT, 0, 6, 1, TOP_CREDITS, 9, 3, MASK32], "noc reset during a CREDITS write")

    # the first accesses after a noc reset, on a bus with several slaves
    program.emit([CMD_BUS, 1], "shared bus: HREADY is high while the slave has no data phase")
    for cycle in (1, 2, 3):
        program.first_access(True, cycle, TOP_TRACE_SRC, 0xA0 + cycle)
        program.first_access(True, cycle, probe_address(2, P_INTERVAL), 0x300 + cycle)
    program.emit([CMD_BUS, 0], "single slave")

    # on a bus with this slave alone, HREADY is its own HREADYOUT
    program.first_access(True, 1, TOP_TRACE_SRC, 0xB1)
    program.first_access(True, 1, probe_address(2, P_INTERVAL), 0x311)

    # Flits at the end of a noc reset on every probe. Those of the last edge in reset are ignored: their
    # request is not tracked, so the response to it is an orphan. The first edge at which the noc logic runs
    # takes its flits, and the response in the next cycle finds that request.
    def request(tag, op=OP_READ, seed=0):
        return {"cls": 0, "address": 0x0000_4000_0100 + 0x20 * tag, "tag": tag, "src": 0x30 + tag, "op": op,
                "length": 1, "qos": 0, "user": 0, "seed": seed}

    def response(tag, seed=0):
        return {"cls": 0, "tag": tag, "src": 0x50 + tag, "status": 0, "last": 1, "user": 0, "seed": seed}

    for edges in (3, 2):
        flits = {}
        for p in range(PROBES):
            flits[(p, 1)] = (request(3), response(4), False)
            flits[(p, 2)] = (request(5), response(6), False)
            flits[(p, 3)] = (request(7, OP_WRITE), response(5), False)
            flits[(p, 4)] = (None, response(3), False)
            flits[(p, 5)] = (None, response(7), False)
        program.reset_with_flits(edges, 6, flits)
        for p in range(PROBES):
            program.check_counters(p, flags=READ_FIRST_CYCLE)

    # records of flits at all eight tap ports in the same cycles, the first records after the reset
    program.configure_top(MIN_CREDITS, 0x0000_C000_0000, 0x2D)
    for p in range(PROBES):
        program.configure_probe(p, CTRL_COUNT | CTRL_TRACE, [(0, MASK48, 0, 0, WCTRL_ENABLE | WCTRL_TRACE)])
    flits = {}
    for p in range(PROBES):
        for index in range(4):
            tag = 8 * p + index
            flits[(p, index)] = (request(tag, seed=0x100 * p + index),
                                 response(tag - 2, 0x100 * p + 0x80 + index) if index >= 2 else None, False)
    program.directed(6, flits)
    program.finish_trace(stop_intervals=False)
    for p in range(PROBES):
        program.digest(p)
    for p in range(PROBES):
        program.check_records(p)
    program.emit([CMD_TS_COVERAGE, PROBES, 4], "every probe's first record after the reset, four shared cycles")
    program.end()
    return program


def case_fabric_reset(windows):
    program = Program("fabric_reset", 20, windows)
    program.configure_top(MIN_CREDITS, 0x0000_A000_0000, 0x99)
    for p in range(PROBES):
        program.configure_probe(p, CTRL_COUNT | CTRL_TRACE, [(0, MASK48, 0, 0, WCTRL_ENABLE | WCTRL_TRACE)])
    steady = program.profile(req_pct=120, rsp_pct=120, lat_lo=0, lat_hi=60, orphan_pct=10)
    program.traffic(1600, steady)
    program.sweep(128)
    program.at(200)
    program.emit([CMD_FABRIC_RESET, 6], "fabric reset in mid-traffic")
    for delay in range(0, 40, 3):
        if (delay // 3) % 2 == 0:
            words = [CMD_INFLIGHT, 1, delay, 1, probe_address(6, P_HIST_INDEX), 0x2B, 0x11, 0]
        else:
            words = [CMD_INFLIGHT, 1, delay, 0, probe_address(6, P_HIST_INDEX), 0, 0x11, 0]
        program.emit(words, "fabric reset %d cycles into an access" % delay)
    program.finish_trace(stop_intervals=False)
    closing(program, histogram=False)
    program.read(TOP_CREDITS, MIN_CREDITS, comment="CREDITS")

    # the first accesses after a fabric reset, on a bus with several slaves
    program.emit([CMD_BUS, 1], "shared bus: HREADY is high while the slave has no data phase")
    for cycle in (1, 2, 3):
        program.first_access(False, cycle, TOP_TRACE_SRC, 0x50 + cycle)
        program.first_access(False, cycle, probe_address(6, P_HIST_INDEX), 0x20 + cycle)
    program.emit([CMD_BUS, 0], "single slave")

    # on a bus with this slave alone, HREADY is its own HREADYOUT
    program.first_access(False, 1, TOP_TRACE_SRC, 0x61)
    program.first_access(False, 1, probe_address(6, P_HIST_INDEX), 0x31)

    # address phases taken in the fabric reset too early to be served, from F4 to R-1
    index = probe_address(6, P_HIST_INDEX)
    for length, position, write, address in ((6, 4, 0, index), (6, 5, 1, TOP_TRACE_SRC), (9, 4, 1, TOP_TRACE_SRC),
                                             (9, 5, 0, TOP_TRACE_SRC), (9, 6, 1, index), (9, 7, 0, index),
                                             (9, 8, 1, index)):
        program.reset_refusal(position, length, write, address, 0xE0 + position)
    program.read(TOP_TRACE_SRC, program.top["src"], comment="TRACE_SRC after the refused writes")
    program.read(index, 0x11, comment="probe 6 HIST_INDEX after the refused writes")

    # ERROR responses whose second cycle falls in the fabric reset
    program.error_cut(6, 0, 0x9000)
    program.error_cut(6, 1, 0xA124)
    program.error_cut(6, 1, TOP_TRACE_SRC, size=0)
    program.error_cut(6, 0, index + 2)
    program.read(TOP_TRACE_SRC, program.top["src"], comment="TRACE_SRC after the ERROR responses")
    program.end()
    return program


CASES = {
    "workload": case_workload,
    "registers": case_registers,
    "filter": case_filter,
    "tracker": case_tracker,
    "histogram": case_histogram,
    "class3": case_class3,
    "trace": case_trace,
    "freeze": case_freeze,
    "noc_reset": case_noc_reset,
    "fabric_reset": case_fabric_reset,
}


def main(arguments):
    """Writes tests/cases/NAME.hex for the cases named, or for every case, for ntm_probe's default WINDOWS
    unless --windows N is given. --out FOLDER writes them elsewhere."""
    windows = WINDOWS
    folder = CASE_FOLDER
    names = []
    while arguments:
        argument = arguments.pop(0)
        if argument == "--windows":
            windows = int(arguments.pop(0))
        elif argument == "--out":
            folder = arguments.pop(0)
        else:
            names.append(argument)
    os.makedirs(folder, exist_ok=True)
    for name in names or list(CASES):
        program = CASES[name](windows)
        path = program.save(folder)
        print("%-14s %6d commands  %s" % (name, len(program.lines), os.path.relpath(path)))


if __name__ == "__main__":
    main(sys.argv[1:])
