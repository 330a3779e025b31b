diff --git a/model/fdic_model.py b/model/fdic_model.py
--- a/model/fdic_model.py
+++ b/model/fdic_model.py
@@ -501,3 +501,274 @@ def run_stream(samples_real, samples_imag, valid, spectra, set_schedule, users_t
                          for u in range(USERS)]
         results.append(canceller.block(block_spectra, block in dropped_blocks))
     return results
+
+
+# -----------------------------------------------------------------------------
+# User port, slots and MAC start
+# -----------------------------------------------------------------------------
+# Cycles count at the partition pins from the strobe of frame 0 (cycle 0).
+FRAME_CYCLES = 1920
+FFT_DONE = 1064
+MAC_EARLIEST = FFT_DONE + 3
+DEADLINE = 1260
+HOLD_END = 540
+
+FREE, FILLING, READY, IN_USE = range(4)
+
+
+@dataclass
+class SpectrumWord:
+    """One word as the source offers it: never before cycle offer, and with pace,
+    never sooner than pace cycles after the previous word was offered."""
+    block: int
+    user: int
+    pair: int
+    offer: int
+    pace: int = 0
+    data_block: int = None
+
+    def __post_init__(self):
+        if self.data_block is None:
+            self.data_block = self.block
+
+
+@dataclass
+class Slot:
+    state: int = FREE
+    expect: int = 0
+    words: dict = field(default_factory=dict)
+    ready_at: int = 0
+
+
+@dataclass
+class MacStart:
+    frame: int
+    m: int
+    deadline: bool
+    taken: int
+    off_at_decision: int
+    off_at_take: int
+    antenna_off: int
+    data: list
+
+
+# Register offsets, and the fields that the port model reads
+CTRL = 0x004
+USER_CTRL = 0x028
+REGISTER_BITS = {CTRL: 0xF1, USER_CTRL: 0xF0}
+
+
+def user_off_of(value):
+    return (value >> 4) & 0xF
+
+
+def antenna_off_of(value):
+    return (value >> 4) & 0xF
+
+
+def read_back(address, value):
+    """A register's value after a write, with its unused bits at 0."""
+    return value & REGISTER_BITS[address]
+
+
+class UserPort:
+    """The spectrum port, the pair-127 hold, the slots and the MAC start of a
+    steady stream, cycle by cycle, with USER_CTRL.user_off.
+
+    writes: (performed cycle, register offset, value) for CTRL and USER_CTRL,
+    CTRL.enable held at 1 and USER_CTRL at user_ctrl before the first write.
+    CTRL[11:8] is unused, so a write there leaves every user on.
+    The cycles that the design leaves open are parameters: a word
+    accepted in cycle t reaches its slot in cycle t + apply_delay and the
+    start decision from the cycle after; the IN_USE slots are freed in
+    m + mac_end; the hold reads the bit of cycle t - exempt_lag for a word
+    accepted in cycle t. The input FIFO is taken to have room.
+    The release 2.0 behaviour of an off user's words is kept by
+    discard_off=False and exempt_off=False.
+    """
+
+    def __init__(self, frames, words, writes, apply_delay=1, mac_end=650, exempt_lag=1,
+                 discard_off=True, exempt_off=True, user_ctrl=0x000):
+        self.frames = frames
+        self.user_ctrl = user_ctrl
+        self.words = list(words)
+        self.writes = sorted(writes, key=lambda write: write[0])
+        self.apply_delay = apply_delay
+        self.mac_end = mac_end
+        self.exempt_lag = exempt_lag
+        self.discard_off = discard_off
+        self.exempt_off = exempt_off
+
+    def run(self):
+        first_cycle = min([w.offer for w in self.words] + [0]) - 2
+        last_cycle = self.frames * FRAME_CYCLES
+        ctrl = []
+        user_ctrl = []
+        values = {CTRL: 0x001, USER_CTRL: read_back(USER_CTRL, self.user_ctrl)}
+        pending_writes = list(self.writes)
+        for cycle in range(first_cycle, last_cycle):
+            while pending_writes and pending_writes[0][0] <= cycle:
+                _, address, value = pending_writes.pop(0)
+                values[address] = read_back(address, value)
+            ctrl.append(values[CTRL])
+            user_ctrl.append(values[USER_CTRL])
+
+        def off_at(cycle):
+            """USER_CTRL.user_off after every write performed up to the cycle."""
+            return user_off_of(user_ctrl[max(cycle, first_cycle) - first_cycle])
+
+        slots = [[Slot(), Slot()] for _ in range(USERS)]
+        newest = [0] * USERS
+        macs = {}
+        takes = {}
+        ends = {}
+        accept = [None] * len(self.words)
+        discarded = [False] * len(self.words)
+        dropped = [False] * len(self.words)
+        pending = []
+        drops = 0
+        lates = 0
+        position = 0
+        offer = None
+        previous_offer = None
+        previous_accept = None
+
+        for cycle in range(first_cycle + 2, last_cycle):
+            frame, phase = divmod(cycle, FRAME_CYCLES)
+
+            # Start decision, from the bits written up to the cycle before
+            if cycle >= 0 and phase >= FFT_DONE + 1 and frame not in macs:
+                off = off_at(cycle - 1)
+                ready = 0
+                for user in range(USERS):
+                    if any(s.state == READY and s.ready_at < cycle for s in slots[user]):
+                        ready |= 1 << user
+                waiting = ~off & 0xF & ~ready
+                if waiting == 0 or phase == DEADLINE - 2:
+                    takes[cycle + 1] = frame
+                    macs[frame] = MacStart(frame, cycle + 2, waiting != 0, 0, off, 0, 0, [None] * USERS)
+
+            # Users taken in m - 1, from the bits written up to m - 2
+            if cycle in takes:
+                start = macs[takes.pop(cycle)]
+                start.off_at_take = off_at(start.m - 2)
+                start.antenna_off = antenna_off_of(ctrl[start.m - 3 - first_cycle])
+                for user in range(USERS):
+                    user_slots = slots[user]
+                    ready = [index for index in range(2) if user_slots[index].state == READY]
+                    chosen = None
+                    if ready:
+                        chosen = newest[user] if newest[user] in ready else ready[0]
+                    discard = False
+                    for index in range(2):
+                        if index == chosen:
+                            user_slots[index].state = IN_USE
+                        elif user_slots[index].state in (READY, FILLING):
+                            user_slots[index].state = FREE
+                            discard = True
+                    lates += int(discard)
+                    if chosen is not None and not start.off_at_take >> user & 1:
+                        start.taken |= 1 << user
+                        start.data[user] = dict(user_slots[chosen].words)
+                ends[start.m + self.mac_end] = True
+
+            # Words reach their slots in the order of acceptance
+            while pending and pending[0][0] == cycle:
+                word = self.words[pending[0][1]]
+                index = pending.pop(0)[1]
+                user_slots = slots[word.user]
+                filling = [i for i in range(2) if user_slots[i].state == FILLING]
+                if word.pair == 0:
+                    if filling:
+                        target = filling[0]
+                    elif user_slots[0].state == FREE:
+                        target = 0
+                    elif user_slots[1].state == FREE:
+                        target = 1
+                    elif user_slots[0].state == READY and user_slots[1].state == READY:
+                        target = 1 - newest[word.user]
+                    else:
+                        target = 0 if user_slots[0].state == READY else 1
+                    if user_slots[target].state != FREE:
+                        lates += 1
+                    user_slots[target] = Slot(FILLING, 1, {0: word.data_block})
+                elif filling and user_slots[filling[0]].expect == word.pair:
+                    slot = user_slots[filling[0]]
+                    slot.words[word.pair] = word.data_block
+                    if word.pair == HALF - 1:
+                        slot.state = READY
+                        slot.ready_at = cycle
+                        newest[word.user] = filling[0]
+                    else:
+                        slot.expect = word.pair + 1
+                else:
+                    drops += 1
+                    dropped[index] = True
+
+            # MAC end frees the slots that were read
+            if ends.pop(cycle, False):
+                for user_slots in slots:
+                    for slot in user_slots:
+                        if slot.state == IN_USE:
+                            slot.state = FREE
+
+            # Port, one word after the other
+            if position < len(self.words):
+                word = self.words[position]
+                if offer is None:
+                    offer = word.offer
+                    if previous_accept is not None:
+                        offer = max(offer, previous_accept + 1)
+                    if previous_offer is not None and word.pace:
+                        offer = max(offer, previous_offer + word.pace)
+                if cycle >= offer:
+                    exempt = self.exempt_off and off_at(cycle - self.exempt_lag) >> word.user & 1
+                    if not self.held(cycle, macs) or (cycle > offer and (word.pair != HALF - 1 or exempt)):
+                        accept[position] = cycle
+                        if self.discard_off and off_at(cycle - 1) >> word.user & 1:
+                            discarded[position] = True
+                        else:
+                            pending.append((cycle + self.apply_delay, position))
+                        previous_offer = offer
+                        previous_accept = cycle
+                        offer = None
+                        position += 1
+
+        return PortResult(accept, discarded, dropped, [macs.get(f) for f in range(self.frames)], drops, lates)
+
+    @staticmethod
+    def held(cycle, macs):
+        """A pair-127 word of a user that is on is refused in this cycle."""
+        if cycle < 0:
+            return True
+        frame, phase = divmod(cycle, FRAME_CYCLES)
+        if phase < HOLD_END:
+            return True
+        start = macs.get(frame)
+        return start is not None and cycle >= start.m
+
+
+@dataclass
+class PortResult:
+    accept: list
+    discarded: list
+    dropped: list
+    macs: list
+    drops: int
+    lates: int
+
+    def status_at(self, cycle):
+        """STATUS read with its access cycle in the given cycle: the partitions,
+        frame_ok and the deadline bit of a MAC from m - 1, its users from m.
+        Every set is complete, so coef_ok is 0xF."""
+        summed, users, frame_ok, deadline = 0, 0, 0, 0
+        for start in self.macs:
+            if start is None:
+                continue
+            if start.m - 1 <= cycle:
+                frame_ok = 0 if start.frame == 0 else 0xF
+                summed = 0 if start.frame == 0 else ~start.antenna_off & 0xF
+                deadline = int(start.deadline)
+            if start.m <= cycle:
+                users = start.taken
+        return (deadline << 16) | (0xF << 12) | (frame_ok << 8) | (users << 4) | summed
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -94,6 +94,12 @@ class Case:
     set_events: block -> {antenna: set number, or None for a set in progress at that MAC};
     restarts: blocks whose frame is the first after a restart strobe;
     expected_summed: block -> partitions summed, as the case table states it.
+
+    A case with words runs the user port model instead of users: words are the
+    spectrum words in the order the bench offers them, accesses its CTRL and
+    USER_CTRL writes, STATUS reads and APB resets, user_ctrl the USER_CTRL
+    value that the bench sets before the pass; expected_users, expected_macs (phase of the MAC
+    start, None where it is left open) and expected_lates state the outcome.
     """
     name: str
     frames: int
@@ -110,6 +116,12 @@ class Case:
     set_events: dict = field(default_factory=dict)
     restarts: tuple = ()
     expected_summed: dict = field(default_factory=dict)
+    words: list = field(default_factory=list)
+    accesses: list = field(default_factory=list)
+    expected_users: dict = field(default_factory=dict)
+    expected_macs: dict = field(default_factory=dict)
+    expected_lates: int = 0
+    user_ctrl: int = 0
 
 
 CASES = [
@@ -147,6 +159,337 @@ CASES = [
 ]
 
 
+# -----------------------------------------------------------------------------
+# User disable
+# -----------------------------------------------------------------------------
+# Cycles count at the partition pins from the strobe of frame 0. The files
+# hold them with BIAS added, so that the words of block 0 stay positive.
+BIAS = 4096
+LOOSE_WRITE = 0
+EXACT_WRITE = 1
+EXACT_STATUS = 2
+NEXT_WRITE = 3
+APB_RESET = 4
+WRITES = (LOOSE_WRITE, EXACT_WRITE, NEXT_WRITE)
+
+# A write that the bench starts without placing its access cycle is
+# performed within this many cycles. A write started as the write before
+# ends is performed 16 to 19 cycles after it, and its cycle is stored as the
+# earliest.
+LOOSE_SPAN = 40
+NEXT_SPACING = (16, 19)
+
+# The cycles that the design leaves open, each taken at both ends
+WORD_TO_SLOT = (1, 4)
+MAC_END = (643, 660)
+EXEMPT_LAG = (1, 2)
+
+
+STATUS = 0x008
+
+
+@dataclass
+class Access:
+    cycle: int
+    kind: int
+    value: int = 0
+    address: int = STATUS
+
+
+def at(frame, phase):
+    return frame * model.FRAME_CYCLES + phase
+
+
+def users_of(mask):
+    return [user for user in range(model.USERS) if mask >> user & 1]
+
+
+def default_words(block, users=ALL):
+    """Pairs 0 to 126 of every user interleaved from phase 1300 of the frame
+    before, as fast as the port takes them, then the pair-127 words."""
+    start = at(block - 1, 1300)
+    words = [model.SpectrumWord(block, u, p, start) for p in range(HALF - 1) for u in users_of(users)]
+    return words + [model.SpectrumWord(block, u, HALF - 1, start) for u in users_of(users)]
+
+
+def early_last_words(block, moved, after_pair=60):
+    """The default stream with the pair-127 words of the users of moved sent
+    among the words of pair after_pair, so that in the hold such a word comes
+    right after another user's word."""
+    words = default_words(block)
+    last = [w for w in words if w.pair == HALF - 1 and moved >> w.user & 1]
+    rest = [w for w in words if w not in last]
+    split = 4 * (after_pair + 1)
+    return rest[:split] + last + rest[split:]
+
+
+def paced_words(block, first, after, phase, pace=2):
+    """A source that makes one word every pace cycles and holds no more than
+    the word it offers: the users of first interleaved from the phase, then
+    every word of the users of after."""
+    start = at(block, phase)
+    words = [model.SpectrumWord(block, u, p, start, pace) for p in range(HALF) for u in users_of(first)]
+    return words + [model.SpectrumWord(block, u, p, start, pace) for u in users_of(after) for p in range(HALF)]
+
+
+def aligned_words(block, early, late, early_phase=540, late_phase=1100):
+    """The users of early interleaved from phase 540 of the block's own frame
+    and each user of late from phase 1100, one word per cycle."""
+    start, later = at(block, early_phase), at(block, late_phase)
+    words = [model.SpectrumWord(block, u, p, start) for p in range(HALF) for u in users_of(early)]
+    return words + [model.SpectrumWord(block, u, p, later) for u in users_of(late) for p in range(HALF)]
+
+
+def late_words(block, users, phase=1100):
+    """Every user's words interleaved from a phase after the block's MAC start."""
+    return [model.SpectrumWord(block, u, p, at(block, phase)) for p in range(HALF) for u in users_of(users)]
+
+
+def alone_words(block, user, phase):
+    return [model.SpectrumWord(block, user, p, at(block, phase)) for p in range(HALF)]
+
+
+def loose(frame, phase, value, address=model.USER_CTRL):
+    return Access(at(frame, phase), LOOSE_WRITE, value, address)
+
+
+def exact(frame, phase, value, address=model.USER_CTRL):
+    return Access(at(frame, phase), EXACT_WRITE, value, address)
+
+
+def status_read(frame, phase):
+    return Access(at(frame, phase), EXACT_STATUS)
+
+
+def back_to_back(first, value, address):
+    """The write first, and a write of value to address started as it ends."""
+    return [first, Access(first.cycle + NEXT_SPACING[0], NEXT_WRITE, value, address)]
+
+
+def apb_reset(frame, phase):
+    return Access(at(frame, phase), APB_RESET)
+
+
+# Users taken out in mid-traffic and back, with the review's streams. User 2
+# goes off in mid-block and comes back in a burst of its own words, around a
+# write placed between two of them. User 1 goes off while its slot is read.
+# User 2 is then set again while it is the last user missing, which starts
+# the MAC three cycles later. User 3 is streamed after the others at one word
+# every two cycles (UO-1), then sent late in an aligned stream, off and back
+# (UO-2). All four go off in mid-block, while the source sends late and then
+# not at all, and come back. While user 2 is off, its pair-127 word of block 3
+# follows another user's word in the hold. In block 1 a USER_CTRL write of
+# 0xF0F and a CTRL write of 0xFFFF_FF01 in m - 4 set only unused bits, and a
+# CTRL write while all four are off leaves them off.
+USER_OFF_WORDS = (
+    default_words(0) + default_words(1) + default_words(2) + early_last_words(3, 0x4)
+    + default_words(4, 0xB) + alone_words(4, 2, 600) + default_words(5)
+    + paced_words(6, 0x7, 0x8, 150) + paced_words(7, 0x7, 0x8, 150) + paced_words(8, 0x7, 0x8, 150)
+    + aligned_words(9, 0x7, 0x8) + aligned_words(10, 0x7, 0x8) + aligned_words(11, 0x7, 0x8)
+    + default_words(12) + late_words(13, ALL) + default_words(15))
+
+USER_OFF_ACCESSES = [
+    loose(1, 300, 0xF0F),
+    exact(1, model.MAC_EARLIEST - 4, 0xFFFF_FF01, model.CTRL),
+    loose(2, 300, 0x040),
+    exact(3, model.MAC_EARLIEST + 200, 0x060),
+    exact(4, 660, 0x020),
+    exact(4, 1200, 0x060),
+    exact(4, 1250, 0x000),
+    loose(5, 1200, 0x080),
+    loose(11, 300, 0x000),
+    loose(12, 200, 0x0F0),
+    loose(13, 200, 0x001, model.CTRL),
+    loose(14, 1200, 0x000),
+]
+
+# Writes from m - 4 to m + 1 of MACs that would start at phase 1,067, each
+# setting the bit of a user with a READY block and then clearing it in the
+# next MAC, in which the user has none. Two more clear a bit set at phase 800
+# over a READY block, in m - 2 and m - 1. STATUS is read in m - 1 after a
+# deadline MAC and in m, with antenna_off and user_off changed by writes at
+# phases 800 and 900. A CTRL write in m - 3 of block 1 sets CTRL[11:8], which
+# must leave every user on.
+SWEEP = [(-4, 0), (-3, 1), (-2, 2), (-1, 3), (0, 0), (1, 1)]
+SWEEP_FIRST = {-4: 2, -3: 6, -2: 8, -1: 10, 0: 12, 1: 14}
+
+
+def sweep_words():
+    words = []
+    for block in range(1, 18):
+        users = ALL
+        for offset, user in SWEEP:
+            if block == SWEEP_FIRST[offset] + 1:
+                users &= ~(1 << user)
+        words += default_words(block, users)
+    return words
+
+
+def sweep_accesses():
+    accesses = []
+    for offset, user in SWEEP:
+        block = SWEEP_FIRST[offset]
+        accesses.append(exact(block, model.MAC_EARLIEST + offset, 1 << (4 + user)))
+        accesses.append(exact(block + 1, model.MAC_EARLIEST + offset, 0x000))
+    accesses += [exact(1, model.MAC_EARLIEST - 3, 0xFFFF_FF01, model.CTRL),
+                 loose(4, 800, 0x011, model.CTRL), loose(4, 900, 0x020), status_read(4, model.MAC_EARLIEST - 1),
+                 loose(5, 800, 0x031, model.CTRL), loose(5, 900, 0x060), status_read(5, model.MAC_EARLIEST),
+                 loose(5, 1200, 0x000), loose(5, 1400, 0x001, model.CTRL),
+                 loose(16, 800, 0x040), exact(16, model.MAC_EARLIEST - 2, 0x000),
+                 loose(17, 800, 0x080), exact(17, model.MAC_EARLIEST - 1, 0x000)]
+    return sorted(accesses, key=lambda access: access.cycle)
+
+
+# Users 1 and 3 are off from before the pass, as the bench sets them after
+# a core reset and before CTRL.enable. CTRL.antenna_off[2] and user 0's bit
+# are then written back to back, CTRL first in MACs 2, 4 and 6 and USER_CTRL
+# first in MACs 8, 10 and 12, with the first write performed in m - 5, m - 4
+# and m - 3. Each pair is undone after the next MAC. An APB reset in frame 1
+# keeps both registers.
+SPLIT_USERS = 0x0A0
+SPLIT = {2: (model.CTRL, -5), 4: (model.CTRL, -4), 6: (model.CTRL, -3),
+         8: (model.USER_CTRL, -5), 10: (model.USER_CTRL, -4), 12: (model.USER_CTRL, -3)}
+
+
+def split_accesses():
+    accesses = [apb_reset(1, 300)]
+    for block, (first, offset) in SPLIT.items():
+        ctrl = Access(at(block, model.MAC_EARLIEST + offset), EXACT_WRITE, 0x041, model.CTRL)
+        user = Access(at(block, model.MAC_EARLIEST + offset), EXACT_WRITE, SPLIT_USERS | 0x010, model.USER_CTRL)
+        if first == model.CTRL:
+            accesses += back_to_back(ctrl, user.value, user.address)
+        else:
+            accesses += back_to_back(user, ctrl.value, ctrl.address)
+        accesses += [loose(block + 1, 1150, SPLIT_USERS), loose(block + 1, 1220, 0x001, model.CTRL)]
+    return accesses
+
+
+def split_outcome():
+    users = {}
+    summed = {}
+    for block, (first, _) in SPLIT.items():
+        users[block] = 0x5 if first == model.CTRL else 0x4
+        users[block + 1] = 0x4
+        summed[block + 1] = 0xB
+        if first == model.CTRL:
+            summed[block] = 0xB
+    return users, summed
+
+
+CASES += [
+    Case("user_off", 16, 111,
+         words=USER_OFF_WORDS, accesses=USER_OFF_ACCESSES,
+         expected_users={2: 0xB, 3: 0xB, 4: 0x9, 6: 0x7, 7: 0x7, 8: 0x7, 9: 0x7, 10: 0x7, 12: 0x0, 13: 0x0,
+                         14: 0x0},
+         expected_macs={4: 1203, 11: None},
+         expected_lates=5),
+    Case("user_off_sweep", 18, 112,
+         words=sweep_words(), accesses=sweep_accesses(),
+         expected_users={0: 0x0, 2: 0xE, 3: 0xE, 4: 0xD, 5: 0x9, 6: 0xD, 7: 0xD, 8: 0xB, 9: 0xB, 11: 0x7,
+                         13: 0xE, 15: 0xD, 17: 0x7},
+         expected_summed={4: 0xE, 5: 0xC},
+         expected_macs={0: model.DEADLINE, 3: model.DEADLINE, 7: model.DEADLINE}),
+    Case("user_off_split", 14, 113,
+         words=[word for block in range(14) for word in default_words(block)], accesses=split_accesses(),
+         expected_users={block: split_outcome()[0].get(block, 0x5) for block in range(14)},
+         expected_summed=split_outcome()[1], user_ctrl=SPLIT_USERS),
+]
+
+
+def port_runs(case):
+    """The port model at both ends of every open cycle, with the loose and
+    back-to-back writes at the start and at the end of their span."""
+    runs = []
+    spacings = (0, NEXT_SPACING[1] - NEXT_SPACING[0]) if any(a.kind == NEXT_WRITE for a in case.accesses) else (0,)
+    for apply_delay in WORD_TO_SLOT:
+        for mac_end in MAC_END:
+            for exempt_lag in EXEMPT_LAG:
+                for lag in (0, LOOSE_SPAN):
+                    for spacing in spacings:
+                        shift = {LOOSE_WRITE: lag, EXACT_WRITE: 0, NEXT_WRITE: spacing}
+                        writes = [(a.cycle + shift[a.kind], a.address, a.value) for a in case.accesses
+                                  if a.kind in WRITES]
+                        port = model.UserPort(case.frames, case.words, writes, apply_delay, mac_end, exempt_lag,
+                                              user_ctrl=case.user_ctrl)
+                        runs.append(port.run())
+    return runs
+
+
+def port_outcome(scenario):
+    """The port model's result, the same whichever way the open cycles fall.
+    A MAC start or an acceptance cycle that moves with them is left open."""
+    if getattr(scenario, "port", None) is not None:
+        return scenario.port
+    case = scenario.case
+    runs = port_runs(case)
+    first = runs[0]
+    for run in runs[1:]:
+        same = [(s.taken, s.antenna_off, s.data) for s in run.macs] == [(s.taken, s.antenna_off, s.data)
+                                                                       for s in first.macs]
+        if not same or (run.drops, run.lates) != (first.drops, first.lates):
+            raise SystemExit(f"{case.name}: the outcome depends on an open cycle")
+    first.mac_open = [len({run.macs[b].m for run in runs}) > 1 for b in range(case.frames)]
+    first.accept_open = [len({run.accept[i] for run in runs}) > 1 for i in range(len(case.words))]
+    first.discard_open = [len({run.discarded[i] for run in runs}) > 1 for i in range(len(case.words))]
+    if any(len({run.macs[b].deadline for run in runs}) > 1 for b in range(case.frames)):
+        raise SystemExit(f"{case.name}: whether a MAC starts at the deadline depends on an open cycle")
+    for access in case.accesses:
+        if access.kind == EXACT_STATUS:
+            values = {run.status_at(access.cycle) for run in runs}
+            if len(values) > 1:
+                raise SystemExit(f"{case.name}: STATUS in cycle {access.cycle} depends on an open cycle")
+            access.value = values.pop()
+
+    for block, start in enumerate(first.macs):
+        expected = case.expected_macs.get(block, model.MAC_EARLIEST)
+        found = None if first.mac_open[block] else start.m - at(block, 0)
+        if found != expected:
+            raise SystemExit(f"{case.name}: MAC of block {block} at phase {found}, "
+                             f"the case says {expected}")
+    if first.lates != case.expected_lates:
+        raise SystemExit(f"{case.name}: {first.lates} user blocks discarded, "
+                         f"the case says {case.expected_lates}")
+    scenario.port = first
+    return first
+
+
+def taken_spectra(scenario):
+    """Each user's X at each MAC, from the words in the slot that it took."""
+    spectra = []
+    for start in port_outcome(scenario).macs:
+        per_user = []
+        for user in range(model.USERS):
+            if start.data[user] is None:
+                per_user.append(None)
+                continue
+            words = [model.words_from_spectrum(*scenario.spectra[start.data[user][p]][user])[p]
+                     for p in range(HALF)]
+            per_user.append(model.spectrum_from_words(words))
+        spectra.append(per_user)
+    return spectra
+
+
+def write_port_files(scenario, folder):
+    case = scenario.case
+    port = port_outcome(scenario)
+    words = []
+    for index, word in enumerate(case.words):
+        line = (word.block << 59) | (word.user << 57) | (word.pair << 50) | (word.data_block << 45)
+        line |= (word.pace << 43) | (int(port.discarded[index]) << 42) | (int(port.accept_open[index]) << 41)
+        line |= int(port.discard_open[index]) << 40
+        line |= ((word.offer + BIAS) << 20) | (port.accept[index] + BIAS)
+        words.append(line)
+    write_hex(folder, "words.hex", 16, words)
+    accesses = [(a.address << 64) | ((a.cycle // model.FRAME_CYCLES) << 56) | (a.kind << 52)
+                | ((a.cycle + BIAS) << 32) | a.value for a in case.accesses]
+    write_hex(folder, "access.hex", 19, accesses)
+    macs = [(int(port.mac_open[b]) << 15) | (int(s.deadline) << 14) | (s.m - at(b, 0))
+            for b, s in enumerate(port.macs)]
+    write_hex(folder, "macs.hex", 4, macs)
+    write_hex(folder, "counts.hex", 4, [port.drops, port.lates])
+    return {"words.hex": len(words), "access.hex": len(accesses), "macs.hex": len(macs), "counts.hex": 2}
+
+
 def qpsk(rng, length, rms):
     """QPSK chips at two samples per chip through a windowed-sinc pulse."""
     chips = length // 2 + 32
@@ -336,12 +679,18 @@ class Scenario:
         return plan
 
     def users_taken(self):
+        if self.case.words:
+            return [start.taken for start in port_outcome(self).macs]
         return [self.case.users.get(block, ALL) for block in range(self.case.frames)]
 
     def run(self, antennas, cancel=True):
         real, imag, valid = self.stream(antennas)
-        return model.run_stream(real, imag, valid, self.spectra, self.schedule(cancel),
-                                self.users_taken(), self.case.dropped, antenna_off_plan(self.case.ctrl_writes),
+        spectra, antenna_off = self.spectra, antenna_off_plan(self.case.ctrl_writes)
+        if self.case.words:
+            spectra = taken_spectra(self)
+            antenna_off = {b: s.antenna_off for b, s in enumerate(port_outcome(self).macs)}
+        return model.run_stream(real, imag, valid, spectra, self.schedule(cancel),
+                                self.users_taken(), self.case.dropped, antenna_off,
                                 self.case.restarts)
 
 
@@ -404,6 +753,8 @@ def write_case(scenario, results, folder):
     if case.ctrl_writes:
         write_hex(folder, "ctrl.hex", 4, [write.word() for write in case.ctrl_writes])
         sizes["ctrl.hex"] = len(case.ctrl_writes)
+    if case.words:
+        sizes.update(write_port_files(scenario, folder))
     return sizes
 
 
@@ -413,7 +764,7 @@ def write_case(scenario, results, folder):
 def check_outcome(case, results):
     for block, result in enumerate(results):
         summed = 0 if block == 0 else case.expected_summed.get(block, ALL)
-        users = case.users.get(block, ALL)
+        users = (case.expected_users if case.words else case.users).get(block, ALL)
         dropped = block in case.dropped
         found = (result.summed, result.users, result.zero_block)
         if found != (summed, users, dropped):
@@ -433,8 +784,6 @@ def generate(case, folder, verbose=False):
     complete = [b for b in counted if results[b].users == ALL]
     overall = cancellation(full, uncancelled, clean, counted)
     per_block = {b: cancellation(full, uncancelled, clean, [b]) for b in counted}
-    low = min(per_block[b] for b in complete)
-    high = max(per_block[b] for b in complete)
     sizes = write_case(scenario, results, folder)
 
     saturated = []
@@ -442,8 +791,13 @@ def generate(case, folder, verbose=False):
         hits = ", ".join(f"{key} {count}" for key, count in sorted(result.stats.items()) if count)
         if hits:
             saturated.append(f"b{block}: {hits}")
-    print(f"{case.name:<13} {case.frames:>2} frames  cancellation {overall:5.1f} dB, "
-          f"blocks with every user {low:5.1f} .. {high:5.1f} dB")
+    if complete:
+        low = min(per_block[b] for b in complete)
+        high = max(per_block[b] for b in complete)
+        span = f"blocks with every user {low:5.1f} .. {high:5.1f} dB"
+    else:
+        span = "no block with every user"
+    print(f"{case.name:<13} {case.frames:>2} frames  cancellation {overall:5.1f} dB, {span}")
     print(f"{'':<13} lines " + ", ".join(f"{name} {count}" for name, count in sizes.items()))
     print(f"{'':<13} saturation: {'; '.join(saturated) if saturated else 'none'}; "
           f"input clipped {scenario.input_clipped}, spectra clipped {scenario.spectrum_clipped}")
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -445,8 +445,235 @@ def test_cases_are_current(tmp_path):
         names = ["ant.hex", "usr.hex", "coef.hex", "exp.hex", "blocks.hex"]
         if case.ctrl_writes:
             names.append("ctrl.hex")
+        if case.words:
+            names += ["words.hex", "access.hex", "macs.hex", "counts.hex"]
         for name in names:
             assert filecmp.cmp(folder / name, os.path.join(stored, case.name, name), shallow=False), \
                 f"{case.name}/{name} differs from model/gen_cases.py"
         lines = {name: len(model.read_hex(folder / name)) for name in ("ant.hex", "exp.hex", "blocks.hex")}
         assert lines == {"ant.hex": case.frames * 128, "exp.hex": case.frames * 128, "blocks.hex": case.frames}
+
+
+# -----------------------------------------------------------------------------
+# User disable
+# -----------------------------------------------------------------------------
+def port(frames, words, writes=(), **options):
+    return model.UserPort(frames, words, list(writes), **options).run()
+
+
+def user_write(cycle, users):
+    return (cycle, model.USER_CTRL, users << 4)
+
+
+def ctrl_write(cycle, value):
+    return (cycle, model.CTRL, value)
+
+
+def default_stream(frames, skip=()):
+    words = []
+    for block in range(frames):
+        users = gen_cases.ALL
+        for skipped_block, user in skip:
+            if skipped_block == block:
+                users &= ~(1 << user)
+        words += gen_cases.default_words(block, users)
+    return words
+
+
+def phases(result):
+    return [start.m - gen_cases.at(start.frame, 0) for start in result.macs]
+
+
+def test_default_stream_timing():
+    result = port(3, default_stream(3))
+    assert phases(result) == [model.MAC_EARLIEST] * 3
+    assert [start.taken for start in result.macs] == [0xF] * 3
+    assert (result.drops, result.lates) == (0, 0)
+    # Held words are taken in the second cycle of their offer, pair 127 at phase 540
+    assert result.accept[:2] == [-619, -617]
+    assert result.accept[508:512] == [540, 541, 542, 543]
+
+
+@pytest.mark.parametrize("offset, taken", [(-4, 0xD), (-3, 0xD), (-2, 0xD), (-1, 0xF), (0, 0xF), (1, 0xF)])
+def test_set_reaches_users_from_m_minus_2(offset, taken):
+    write = user_write(gen_cases.at(1, model.MAC_EARLIEST + offset), 0x2)
+    result = port(3, default_stream(3), [write])
+    assert phases(result) == [model.MAC_EARLIEST] * 3
+    assert result.macs[1].taken == taken
+    # The next block's words come after the write and are discarded
+    assert result.macs[2].taken == 0xD and result.macs[2].data[1] is None
+    assert (result.drops, result.lates) == (0, 0)
+
+
+@pytest.mark.parametrize("offset, phase, taken", [(-4, model.DEADLINE, 0xD), (-3, model.DEADLINE, 0xD),
+                                                  (-2, model.MAC_EARLIEST, 0xD), (-1, model.MAC_EARLIEST, 0xD),
+                                                  (0, model.MAC_EARLIEST, 0xD), (1, model.MAC_EARLIEST, 0xD)])
+def test_clear_reaches_start_decision_from_m_minus_3(offset, phase, taken):
+    # User 1 off from block 1's words on, so it holds no block at MAC 2
+    writes = [user_write(gen_cases.at(0, 1280), 0x2), user_write(gen_cases.at(2, model.MAC_EARLIEST + offset), 0x0)]
+    result = port(4, default_stream(4), writes)
+    assert phases(result)[:3] == [model.MAC_EARLIEST, model.MAC_EARLIEST, phase]
+    assert result.macs[2].taken == taken and result.macs[2].deadline == (phase == model.DEADLINE)
+    assert result.macs[3].taken == 0xF
+
+
+def test_clear_over_ready_block_in_m_minus_2():
+    for offset, taken in [(-2, 0xF), (-1, 0xD)]:
+        writes = [user_write(gen_cases.at(1, 800), 0x2), user_write(gen_cases.at(1, model.MAC_EARLIEST + offset), 0x0)]
+        result = port(3, default_stream(3), writes)
+        assert phases(result) == [model.MAC_EARLIEST] * 3
+        assert result.macs[1].taken == taken
+        # A READY block taken unread is not discarded
+        assert result.lates == 0 and result.macs[2].taken == 0xF
+
+
+def test_set_for_last_missing_user():
+    for phase in (1100, 1200, 1256):
+        result = port(2, default_stream(2, skip=[(1, 3)]), [user_write(gen_cases.at(1, phase), 0x8)])
+        assert phases(result)[1] == min(phase + 3, model.DEADLINE)
+        assert result.macs[1].taken == 0x7 and not result.macs[1].deadline
+    result = port(2, default_stream(2, skip=[(1, 3)]), [user_write(gen_cases.at(1, model.DEADLINE - 2), 0x8)])
+    assert phases(result)[1] == model.DEADLINE and result.macs[1].deadline
+
+
+def test_all_off_starts_at_fft_end():
+    words = default_stream(1) + gen_cases.late_words(1, gen_cases.ALL) + gen_cases.late_words(2, gen_cases.ALL)
+    result = port(3, words, [user_write(gen_cases.at(0, 1200), 0xF)])
+    assert phases(result) == [model.MAC_EARLIEST] * 3
+    assert [start.taken for start in result.macs] == [0xF, 0, 0]
+    assert not any(start.deadline for start in result.macs)
+    # Every word is discarded and none is counted, and each is taken in the
+    # second cycle of its offer, the pair-127 words too
+    late = range(512, 1024)
+    assert all(result.discarded[i] for i in late) and (result.drops, result.lates) == (0, 0)
+    assert all(result.accept[i] == result.accept[i - 1] + 2 for i in late if i > 512)
+    assert result.accept[512] == gen_cases.at(1, 1101)
+
+
+def test_off_word_boundary_at_the_write():
+    # A word accepted in cycle t is discarded when the bit is set after the writes up to t - 1
+    words = default_stream(2) + gen_cases.alone_words(1, 2, 600)
+    clear = gen_cases.at(1, 660)
+    result = port(2, words, [user_write(gen_cases.at(0, 1280), 0x4), user_write(clear, 0x0)])
+    burst = range(1024, 1024 + 128)
+    assert [result.accept[i] for i in burst] == list(range(gen_cases.at(1, 600), gen_cases.at(1, 728)))
+    assert [result.discarded[i] for i in burst] == [result.accept[i] <= clear for i in burst]
+    assert result.drops == sum(result.accept[i] > clear for i in burst) == 67
+    assert result.macs[1].deadline and result.macs[1].taken == 0xB
+
+
+def test_in_use_slot_kept():
+    write = user_write(gen_cases.at(1, model.MAC_EARLIEST + 200), 0x2)
+    result = port(3, default_stream(3), [write])
+    assert result.macs[1].taken == 0xF and result.macs[1].data[1] == {p: 1 for p in range(128)}
+    assert result.macs[2].taken == 0xD and result.lates == 0
+
+
+def test_mid_block_set_discards_filling_slot():
+    result = port(2, default_stream(2), [user_write(gen_cases.at(1, 300), 0x4)])
+    assert result.macs[1].taken == 0xB and phases(result)[1] == model.MAC_EARLIEST
+    assert result.lates == 1 and result.drops == 0
+
+
+def uo1_words(frames):
+    words = default_stream(1)
+    for block in range(1, frames):
+        words += gen_cases.paced_words(block, 0x7, 0x8, 150)
+    return words
+
+
+def test_uo1_off_user_streamed_after_the_others():
+    writes = [user_write(gen_cases.at(0, 1200), 0x8)]
+    fixed = port(5, uo1_words(5), writes)
+    assert phases(fixed) == [model.MAC_EARLIEST] * 5
+    assert [start.taken for start in fixed.macs] == [0xF] + [0x7] * 4
+    pair127 = [i for i, w in enumerate(uo1_words(5)) if w.user == 3 and w.pair == 127 and w.block > 0]
+    assert all(fixed.accept[i] - fixed.accept[i - 1] == 2 for i in pair127)
+    # Release 2.0's hold refuses the off user's pair 127 until phase 540, and
+    # the words of users 0 to 2 behind it miss every later MAC
+    held = port(5, uo1_words(5), writes, exempt_off=False)
+    assert [start.taken for start in held.macs][2:] == [0, 0, 0]
+
+
+def uo2_words(frames):
+    words = default_stream(1)
+    for block in range(1, frames):
+        words += gen_cases.aligned_words(block, 0x7, 0x8)
+    return words
+
+
+def test_uo2_user_cleared_in_aligned_stream():
+    writes = [user_write(gen_cases.at(1, 1300), 0x8), user_write(gen_cases.at(4, 300), 0x0)]
+    fixed = port(6, uo2_words(6), writes)
+    assert [start.taken for start in fixed.macs] == [0xF, 0xF, 0x7, 0x7, 0xF, 0xF]
+    assert [start.data[3][127] for start in fixed.macs[4:]] == [4, 5]
+    assert phases(fixed)[2:4] == [model.MAC_EARLIEST] * 2 and phases(fixed)[4] > 1227
+    assert (fixed.drops, fixed.lates) == (0, 0)
+    # With release 2.0's port the off user's words fill a slot, and each MAC
+    # after the clear reads the block before
+    stale = port(6, uo2_words(6), writes, discard_off=False, exempt_off=False)
+    assert [start.data[3][127] for start in stale.macs[4:]] == [3, 4]
+
+
+def test_status_fields_change_in_m_minus_1_and_m():
+    writes = [ctrl_write(gen_cases.at(2, 800), 0x011), user_write(gen_cases.at(2, 900), 0x2)]
+    result = port(3, default_stream(3), writes)
+    m = result.macs[2].m
+    assert result.status_at(m - 2) == 0xFF00 | 0xF0 | 0xF
+    assert result.status_at(m - 1) == 0xFF00 | 0xF0 | 0xE
+    assert result.status_at(m) == 0xFF00 | 0xD0 | 0xE
+
+
+@pytest.mark.parametrize("offset", [-4, -3, -2, -1, 0, 1])
+def test_ctrl_high_bits_leave_users_on(offset):
+    # CTRL[11:8] is unused: a write there in any cycle around the MAC start
+    # changes neither the users nor the timing, and it leaves USER_CTRL as it is
+    reference = port(3, default_stream(3))
+    write = ctrl_write(gen_cases.at(1, model.MAC_EARLIEST + offset), 0xF01)
+    result = port(3, default_stream(3), [write])
+    assert phases(result) == phases(reference)
+    assert [start.taken for start in result.macs] == [0xF] * 3
+    assert result.accept == reference.accept and not any(result.discarded)
+    writes = [user_write(gen_cases.at(0, 1200), 0x2), ctrl_write(gen_cases.at(1, 300), 0x001)]
+    assert [start.taken for start in port(3, default_stream(3), writes).macs] == [0xF, 0xD, 0xD]
+
+
+def test_registers_keep_their_own_fields():
+    assert model.read_back(model.CTRL, 0xFFFF_FFFF) == 0x0F1
+    assert model.read_back(model.USER_CTRL, 0xFFFF_FFFF) == 0x0F0
+    # antenna_off comes from CTRL alone and user_off from USER_CTRL alone
+    writes = [ctrl_write(gen_cases.at(0, 1300), 0x021), user_write(gen_cases.at(0, 1300), 0x4)]
+    result = port(2, default_stream(2), writes)
+    assert (result.macs[1].antenna_off, result.macs[1].taken) == (0x2, 0xB)
+
+
+def test_back_to_back_pair_splits_at_m_minus_3():
+    # The first write of a pair in m - 3 reaches the MAC, the second one 16 to
+    # 19 cycles later the next MAC, whichever register comes first
+    case = next(c for c in gen_cases.CASES if c.name == "user_off_split")
+    outcome = gen_cases.port_outcome(gen_cases.Scenario(case))
+    for block, (first, _) in gen_cases.SPLIT.items():
+        now, after = outcome.macs[block], outcome.macs[block + 1]
+        assert (now.antenna_off, now.taken) == ((0x4, 0x5) if first == model.CTRL else (0x0, 0x4))
+        assert (after.antenna_off, after.taken) == (0x4, 0x4)
+    # Users 1 and 3 stay off from before the pass, and no word is counted
+    assert all(start.taken & 0xA == 0 for start in outcome.macs)
+    assert (outcome.drops, outcome.lates) == (0, 0)
+
+
+@pytest.mark.parametrize("name", ["user_off", "user_off_sweep", "user_off_split"])
+def test_user_off_cases(name):
+    case = next(c for c in gen_cases.CASES if c.name == name)
+    scenario = gen_cases.Scenario(case)
+    outcome = gen_cases.port_outcome(scenario)
+    results = scenario.run(scenario.antennas)
+    assert [r.users for r in results] == [s.taken for s in outcome.macs]
+    # X is zero for an off user: a block equals the same block with that
+    # user's spectrum left out
+    for block, start in enumerate(outcome.macs):
+        assert all(start.data[u] is None for u in range(4) if not start.taken >> u & 1)
+    all_off = [b for b, s in enumerate(outcome.macs) if s.taken == 0 and b > 0]
+    if all_off:
+        reference = scenario.run(scenario.antennas, cancel=False)
+        for block in all_off:
+            assert np.array_equal(results[block].out_real, reference[block].out_real)
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -9,6 +9,10 @@ and ``model/test_model.py`` fails when a stored file differs from what the
 generator writes. The generator uses fixed seeds, so it writes the same files
 on every run with the same numpy release.
 
+The user_off, user_off_sweep and user_off_split cases of release 2.1 are
+written by the same generator through the model of the spectrum port
+(section 5).
+
 The admission_deadline case is written by ``tests/cases/extra_cases.py``, which
 runs the same generator and model on a case of its own. ``make model`` runs it
 as well, and its ``--check`` option, which ``make model-test`` runs, fails when
@@ -100,6 +104,41 @@ Block 0 has no valid window in every case, so all partitions are left out and it
        are 128 zeros each. The block before each restart is completed.
      - 48.6 dB
      - 47.4 to 50.0 dB
+   * - user_off
+     - 16
+     - USER_CTRL.user_off in mid-traffic. User 2 is off in blocks 2 to 4, with
+       its pair-127 word of block 3 sent among the words of pair 60. It is
+       cleared in block 4 between two words of a burst and set again while
+       it is the last user missing, so that MAC starts at phase 1,203. User 1
+       is off in block 4, set while its slot is read in MAC 3. User 3 is off
+       in blocks 6 to 10, streamed after the others (6 to 8) and late in an
+       aligned stream (9 and 10), and is back in block 11. All four are off
+       in blocks 12 to 14. In block 1 a USER_CTRL write of 0xF0F and a CTRL
+       write of 0xFFFF_FF01 set only unused bits, and a CTRL write while all
+       four users are off leaves them off. Users
+       taken: 1011 in blocks 2 and 3, 1001 in block 4, 0111 in blocks 6 to
+       10, none in blocks 12 to 14.
+     - 5.3 dB
+     - 47.4 to 48.3 dB
+   * - user_off_sweep
+     - 18
+     - USER_CTRL writes in cycles m - 4 to m + 1, each setting one user's
+       bit and clearing it at the next MAC, and two clearing a bit set over
+       a READY block. A CTRL write with bits 11:8 set in m - 3 of block 1
+       leaves every user on. Antennas 0 and 1 are off in blocks 4 and 5. The
+       MACs of blocks 0, 3 and 7 start at the deadline.
+     - 7.7 dB
+     - 49.8 to 51.3 dB
+   * - user_off_split
+     - 14
+     - Users 1 and 3 off from before the pass. CTRL.antenna_off[2] and user
+       0's bit written back to back, CTRL first at MACs 2, 4 and 6 and
+       USER_CTRL first at MACs 8, 10 and 12, the first write in m - 5, m - 4
+       and m - 3, and both undone after the next MAC. An APB reset in
+       frame 1. Users taken: 0101, or 0100 at each MAC after a pair and at
+       MACs 8, 10 and 12.
+     - 2.2 dB
+     - no block with every user
    * - admission
      - 8
      - CTRL.antenna_off[0] from block 1, with the set of antenna 0 in
@@ -166,6 +205,27 @@ Every file is hexadecimal with one value per line and can be read with
    * - blocks.hex
      - frames
      - {zero_block [12], partitions_summed [11:8], users_taken [7:4], 4'b0}
+   * - words.hex
+     - spectrum words
+     - user_off cases only, one line per word in the order the bench offers
+       them: block [63:59], user [58:57], pair [56:50], block of the data
+       [49:45], pace [44:43], discarded [42], acceptance left open [41],
+       discard left open [40], first cycle of the offer [39:20], cycle of
+       acceptance [19:0]
+   * - access.hex
+     - accesses
+     - user_off cases only: register offset [75:64] (CTRL, USER_CTRL or
+       STATUS), frame [63:56], kind [55:52] (0 write started in its cycle,
+       1 write performed in its cycle, 2 STATUS read performed in its cycle,
+       3 write started as the write before ends, 4 APB reset started in its
+       cycle), cycle [51:32], value written or STATUS expected [31:0]
+   * - macs.hex
+     - frames
+     - user_off cases only: start left open [15], at the deadline [14], phase
+       of the MAC start [10:0]
+   * - counts.hex
+     - 2
+     - user_off cases only: USR_DROP_COUNT and USR_LATE_COUNT after the pass
    * - ctrl.hex
      - CTRL writes
      - {block [15:8], place [7:4], antenna_off [3:0]}, antenna_off and
@@ -223,3 +283,26 @@ and in block 7 (bin 117, lane 1) every partition's Z clips once, on +I, +Q, -I
 and -Q for partitions 0 to 3. No antenna sample, user spectrum, IFFT stage or
 output sample saturates in any case, and no FFT stage of a partition that is
 summed.
+
+5 User port model
+-----------------
+
+The user_off cases run the model's spectrum port, pair-127 hold, slots and
+MAC start decision cycle by cycle (Moosilauke-FDIC Specification, sections 7,
+8.3 and 11.3). Cycles count at the partition pins from the strobe of frame 0
+and are stored with 4,096 added, so that block 0's words stay positive. A
+source with pace p offers a word no sooner than p cycles after it offered the
+word before.
+
+Five cycles are not given by the specification: how soon an accepted word
+reaches its slot and the start decision (1 or 4 cycles), when the IN_USE
+slots are freed (m + 643 or m + 660), which cycle's bit exempts an off user's
+pair-127 word from the hold (t - 1 or t - 2), when a write that the bench
+starts without placing its access cycle is performed (within 40 cycles), and
+when a write started as the write before ends is performed (16 to 19 cycles
+after it). The generator runs the case at both ends of each and stops when
+the users taken, their data, the mask or the counts differ. A MAC start or
+an acceptance cycle that differs is marked as left open, which the MAC of
+block 11 of the user_off case is, because it waits for a block completed
+after phase 1,064. The bench then checks that it follows the block's last
+word and comes by the deadline. The input FIFO is taken to have room.
