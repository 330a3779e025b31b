#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py
# Testbench cases from the reference model
# -----------------------------------------------------------------------------
import argparse
import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fdic_model as model  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIR = os.path.join(REPOSITORY, "tests", "cases")
HALF = model.HALF
POINTS = model.POINTS
ALL = 0xF

# -----------------------------------------------------------------------------
# Signal scenario
# -----------------------------------------------------------------------------
USER_RMS = 300.0
DESIRED_RMS = 200.0
NOISE_RMS = 2.0
USER_TAPS = 8
DESIRED_TAPS = 6
USER_CHANNEL_ENERGY = 0.5
WEIGHT_LIMIT = 1.5
COEF_LIMIT = 1.9
TONE_OVERDRIVE = 1.4
HISTORY = 256
QUIET_GAIN = 0.1
PULSE_AMPLITUDE = 1200 + 1200j

# Where the bench performs a CTRL write, against the MAC of its block (m is
# the cycle of mac_start at the partition pins)
AHEAD = 0
CYCLE_M3 = 1
CYCLE_M2 = 2
CYCLE_M = 3


@dataclass
class CtrlWrite:
    block: int
    place: int
    antenna_off: int

    def first_block(self):
        """The first MAC that the write reaches."""
        return self.block if self.place in (AHEAD, CYCLE_M3) else self.block + 1

    def word(self):
        return (self.block << 8) | (self.place << 4) | self.antenna_off


def antenna_off_plan(writes):
    """CTRL.antenna_off by the first MAC that each write reaches."""
    plan = {}
    for write in writes:
        plan[write.first_block()] = write.antenna_off
    return plan


@dataclass
class LaterSet:
    number: int
    antenna: int
    channel_frame: int
    used_from: int
    incomplete: tuple = ()


@dataclass
class ScaledSet:
    number: int
    antenna: int
    weight_scale: float


@dataclass
class Case:
    """Block-level events of one case.

    users: block -> mask of users taking part (default all); dropped: blocks sent as zeros;
    missing: (antenna, first sample, count) not delivered; tones: (first frame, lane);
    quiet: (first sample, end sample, gain) on every transmitted signal, counted from frame 0;
    pulses: (frame, offsets, amplitude) added to every antenna at those offsets of the frame;
    ctrl_writes: CTRL writes with CTRL.enable = 1, in the order the bench performs them;
    scaled_sets: sets of the first channel with their weights scaled;
    set_events: block -> {antenna: set number, or None for a set in progress at that MAC};
    restarts: blocks whose frame is the first after a restart strobe;
    expected_summed: block -> partitions summed, as the case table states it.

    A case with words runs the user port model instead of users: words are the
    spectrum words in the order the bench offers them, accesses its CTRL and
    USER_CTRL writes, STATUS reads and APB resets, user_ctrl the USER_CTRL
    value that the bench sets before the pass; expected_users, expected_macs (phase of the MAC
    start, None where it is left open) and expected_lates state the outcome. spacing is
    the cycles between antenna samples, which sets the frame of the port model.
    """
    name: str
    frames: int
    seed: int
    users: dict = field(default_factory=dict)
    dropped: tuple = ()
    missing: list = field(default_factory=list)
    later_sets: list = field(default_factory=list)
    tones: list = field(default_factory=list)
    quiet: list = field(default_factory=list)
    pulses: list = field(default_factory=list)
    ctrl_writes: list = field(default_factory=list)
    scaled_sets: list = field(default_factory=list)
    set_events: dict = field(default_factory=dict)
    restarts: tuple = ()
    expected_summed: dict = field(default_factory=dict)
    words: list = field(default_factory=list)
    accesses: list = field(default_factory=list)
    expected_users: dict = field(default_factory=dict)
    expected_macs: dict = field(default_factory=dict)
    expected_lates: int = 0
    user_ctrl: int = 0
    spacing: int = model.SAMPLE_SPACING


CASES = [
    Case("workload", 10, 101,
         tones=[(2, 0), (6, 1)],
         quiet=[(-HISTORY, HALF, QUIET_GAIN), (4 * HALF - USER_TAPS, 6 * HALF, QUIET_GAIN)],
         pulses=[(4, (40, 104), PULSE_AMPLITUDE)]),
    Case("latency", 10, 102,
         users={6: 0x7, 8: 0x7}),
    Case("users", 10, 103,
         users={3: 0xB, 6: 0x7, 8: 0xB}),
    Case("antenna", 12, 104,
         missing=[(2, 4 * HALF, 3 * HALF), (1, 9 * HALF + 64, 1)],
         expected_summed={4: 0xB, 5: 0xB, 6: 0xB, 7: 0xB, 9: 0xD, 10: 0xD}),
    Case("backpressure", 10, 105,
         dropped=(5,)),
    Case("coef", 12, 106,
         later_sets=[LaterSet(4, 1, 4, 4), LaterSet(5, 2, 6, 7, (6,)),
                     LaterSet(6, 3, 8, 8), LaterSet(7, 0, 9, 10, (9,))],
         expected_summed={6: 0xB, 9: 0xE}),
    Case("antenna_off", 12, 107,
         later_sets=[LaterSet(4, 2, 7, 9, (8,)), LaterSet(5, 0, 10, 10)],
         ctrl_writes=[CtrlWrite(2, AHEAD, 0x2), CtrlWrite(3, CYCLE_M3, 0xF), CtrlWrite(4, CYCLE_M2, 0x0),
                      CtrlWrite(6, CYCLE_M, 0x4), CtrlWrite(8, AHEAD, 0x0), CtrlWrite(10, AHEAD, 0x1),
                      CtrlWrite(11, AHEAD, 0x0)],
         expected_summed={2: 0xD, 3: 0x0, 4: 0x0, 7: 0xB, 8: 0xB, 10: 0xE}),
    Case("restart", 21, 108,
         restarts=(3, 6, 9, 12, 15, 18),
         expected_summed={3: 0x0, 6: 0x0, 9: 0x0, 12: 0x0, 15: 0x0, 18: 0x0}),
    Case("admission", 8, 109,
         ctrl_writes=[CtrlWrite(1, AHEAD, 0x1)],
         scaled_sets=[ScaledSet(4, 1, 0.5)],
         set_events={1: {0: None}, 2: {1: None}, 3: {1: 4}, 4: {1: 1}, 5: {1: 4}, 6: {1: 1}, 7: {1: 4}},
         expected_summed={1: 0xE, 2: 0xC, 3: 0xE, 4: 0xE, 5: 0xE, 6: 0xE, 7: 0xE}),
]


# -----------------------------------------------------------------------------
# User disable
# -----------------------------------------------------------------------------
# Cycles count at the partition pins from the strobe of frame 0. The files
# hold them with BIAS added, so that the words of block 0 stay positive.
BIAS = 4096
LOOSE_WRITE = 0
EXACT_WRITE = 1
EXACT_STATUS = 2
NEXT_WRITE = 3
APB_RESET = 4
WRITES = (LOOSE_WRITE, EXACT_WRITE, NEXT_WRITE)

# A write that the bench starts without placing its access cycle is
# performed within this many cycles. A write started as the write before
# ends is performed 16 to 19 cycles after it, and its cycle is stored as the
# earliest.
LOOSE_SPAN = 40
NEXT_SPACING = (16, 19)

STATUS = 0x008


@dataclass
class Access:
    cycle: int
    kind: int
    value: int = 0
    address: int = STATUS


def at(frame, phase, spacing=model.SAMPLE_SPACING):
    return frame * HALF * spacing + phase


def users_of(mask):
    return [user for user in range(model.USERS) if mask >> user & 1]


def default_words(block, users=ALL, spacing=model.SAMPLE_SPACING):
    """Pairs 0 to 126 of every user interleaved from phase 1300 of the frame
    before, as fast as the port takes them, then the pair-127 words."""
    start = at(block - 1, 1300, spacing)
    words = [model.SpectrumWord(block, u, p, start) for p in range(HALF - 1) for u in users_of(users)]
    return words + [model.SpectrumWord(block, u, HALF - 1, start) for u in users_of(users)]


def early_last_words(block, moved, after_pair=60):
    """The default stream with the pair-127 words of the users of moved sent
    among the words of pair after_pair, so that in the hold such a word comes
    right after another user's word."""
    words = default_words(block)
    last = [w for w in words if w.pair == HALF - 1 and moved >> w.user & 1]
    rest = [w for w in words if w not in last]
    split = 4 * (after_pair + 1)
    return rest[:split] + last + rest[split:]


def paced_words(block, first, after, phase, pace=2):
    """A source that makes one word every pace cycles and holds no more than
    the word it offers: the users of first interleaved from the phase, then
    every word of the users of after."""
    start = at(block, phase)
    words = [model.SpectrumWord(block, u, p, start, pace) for p in range(HALF) for u in users_of(first)]
    return words + [model.SpectrumWord(block, u, p, start, pace) for u in users_of(after) for p in range(HALF)]


def aligned_words(block, early, late, early_phase=540, late_phase=1100):
    """The users of early interleaved from phase 540 of the block's own frame
    and each user of late from phase 1100, one word per cycle."""
    start, later = at(block, early_phase), at(block, late_phase)
    words = [model.SpectrumWord(block, u, p, start) for p in range(HALF) for u in users_of(early)]
    return words + [model.SpectrumWord(block, u, p, later) for u in users_of(late) for p in range(HALF)]


def late_words(block, users, phase=1100):
    """Every user's words interleaved from a phase after the block's MAC start."""
    return [model.SpectrumWord(block, u, p, at(block, phase)) for p in range(HALF) for u in users_of(users)]


def alone_words(block, user, phase):
    return [model.SpectrumWord(block, user, p, at(block, phase)) for p in range(HALF)]


def loose(frame, phase, value, address=model.USER_CTRL):
    return Access(at(frame, phase), LOOSE_WRITE, value, address)


def exact(frame, phase, value, address=model.USER_CTRL):
    return Access(at(frame, phase), EXACT_WRITE, value, address)


def status_read(frame, phase):
    return Access(at(frame, phase), EXACT_STATUS)


def back_to_back(first, value, address):
    """The write first, and a write of value to address started as it ends."""
    return [first, Access(first.cycle + NEXT_SPACING[0], NEXT_WRITE, value, address)]


def apb_reset(frame, phase):
    return Access(at(frame, phase), APB_RESET)


# Users taken out in mid-traffic and back, with the review's streams. User 2
# goes off in mid-block and comes back in a burst of its own words, around a
# write placed between two of them. User 1 goes off while its slot is read.
# User 2 is then set again while it is the last user missing, which starts
# the MAC three cycles later. User 3 is streamed after the others at one word
# every two cycles (UO-1), then sent late in an aligned stream, off and back
# (UO-2). All four go off in mid-block, while the source sends late and then
# not at all, and come back. While user 2 is off, its pair-127 word of block 3
# follows another user's word in the hold. In block 1 a USER_CTRL write of
# 0xF0F and a CTRL write of 0xFFFF_FF01 in m - 4 set only unused bits, and a
# CTRL write while all four are off leaves them off.
USER_OFF_WORDS = (
    default_words(0) + default_words(1) + default_words(2) + early_last_words(3, 0x4)
    + default_words(4, 0xB) + alone_words(4, 2, 600) + default_words(5)
    + paced_words(6, 0x7, 0x8, 150) + paced_words(7, 0x7, 0x8, 150) + paced_words(8, 0x7, 0x8, 150)
    + aligned_words(9, 0x7, 0x8) + aligned_words(10, 0x7, 0x8) + aligned_words(11, 0x7, 0x8)
    + default_words(12) + late_words(13, ALL) + default_words(15))

USER_OFF_ACCESSES = [
    loose(1, 300, 0xF0F),
    exact(1, model.MAC_EARLIEST - 4, 0xFFFF_FF01, model.CTRL),
    loose(2, 300, 0x040),
    exact(3, model.MAC_EARLIEST + 200, 0x060),
    exact(4, 660, 0x020),
    exact(4, 1200, 0x060),
    exact(4, 1250, 0x000),
    loose(5, 1200, 0x080),
    loose(11, 300, 0x000),
    loose(12, 200, 0x0F0),
    loose(13, 200, 0x001, model.CTRL),
    loose(14, 1200, 0x000),
]

# Writes from m - 4 to m + 1 of MACs that would start at phase 1,067, each
# setting the bit of a user with a READY block and then clearing it in the
# next MAC, in which the user has none. Two more clear a bit set at phase 800
# over a READY block, in m - 2 and m - 1. STATUS is read in m - 1 after a
# deadline MAC and in m, with antenna_off and user_off changed by writes at
# phases 800 and 900. A CTRL write in m - 3 of block 1 sets CTRL[11:8], which
# must leave every user on.
SWEEP = [(-4, 0), (-3, 1), (-2, 2), (-1, 3), (0, 0), (1, 1)]
SWEEP_FIRST = {-4: 2, -3: 6, -2: 8, -1: 10, 0: 12, 1: 14}


def sweep_words():
    words = []
    for block in range(1, 18):
        users = ALL
        for offset, user in SWEEP:
            if block == SWEEP_FIRST[offset] + 1:
                users &= ~(1 << user)
        words += default_words(block, users)
    return words


def sweep_accesses():
    accesses = []
    for offset, user in SWEEP:
        block = SWEEP_FIRST[offset]
        accesses.append(exact(block, model.MAC_EARLIEST + offset, 1 << (4 + user)))
        accesses.append(exact(block + 1, model.MAC_EARLIEST + offset, 0x000))
    accesses += [exact(1, model.MAC_EARLIEST - 3, 0xFFFF_FF01, model.CTRL),
                 loose(4, 800, 0x011, model.CTRL), loose(4, 900, 0x020), status_read(4, model.MAC_EARLIEST - 1),
                 loose(5, 800, 0x031, model.CTRL), loose(5, 900, 0x060), status_read(5, model.MAC_EARLIEST),
                 loose(5, 1200, 0x000), loose(5, 1400, 0x001, model.CTRL),
                 loose(16, 800, 0x040), exact(16, model.MAC_EARLIEST - 2, 0x000),
                 loose(17, 800, 0x080), exact(17, model.MAC_EARLIEST - 1, 0x000)]
    return sorted(accesses, key=lambda access: access.cycle)


# Users 1 and 3 are off from before the pass, as the bench sets them after
# a core reset and before CTRL.enable. CTRL.antenna_off[2] and user 0's bit
# are then written back to back, CTRL first in MACs 2, 4 and 6 and USER_CTRL
# first in MACs 8, 10 and 12, with the first write performed in m - 5, m - 4
# and m - 3. Each pair is undone after the next MAC. An APB reset in frame 1
# keeps both registers.
SPLIT_USERS = 0x0A0
SPLIT = {2: (model.CTRL, -5), 4: (model.CTRL, -4), 6: (model.CTRL, -3),
         8: (model.USER_CTRL, -5), 10: (model.USER_CTRL, -4), 12: (model.USER_CTRL, -3)}


def split_accesses():
    accesses = [apb_reset(1, 300)]
    for block, (first, offset) in SPLIT.items():
        ctrl = Access(at(block, model.MAC_EARLIEST + offset), EXACT_WRITE, 0x041, model.CTRL)
        user = Access(at(block, model.MAC_EARLIEST + offset), EXACT_WRITE, SPLIT_USERS | 0x010, model.USER_CTRL)
        if first == model.CTRL:
            accesses += back_to_back(ctrl, user.value, user.address)
        else:
            accesses += back_to_back(user, ctrl.value, ctrl.address)
        accesses += [loose(block + 1, 1150, SPLIT_USERS), loose(block + 1, 1220, 0x001, model.CTRL)]
    return accesses


def split_outcome():
    users = {}
    summed = {}
    for block, (first, _) in SPLIT.items():
        users[block] = 0x5 if first == model.CTRL else 0x4
        users[block + 1] = 0x4
        summed[block + 1] = 0xB
        if first == model.CTRL:
            summed[block] = 0xB
    return users, summed


CASES += [
    Case("user_off", 16, 111,
         words=USER_OFF_WORDS, accesses=USER_OFF_ACCESSES,
         expected_users={2: 0xB, 3: 0xB, 4: 0x9, 6: 0x7, 7: 0x7, 8: 0x7, 9: 0x7, 10: 0x7, 12: 0x0, 13: 0x0,
                         14: 0x0},
         expected_macs={4: 1203, 11: 1232},
         expected_lates=5),
    Case("user_off_sweep", 18, 112,
         words=sweep_words(), accesses=sweep_accesses(),
         expected_users={0: 0x0, 2: 0xE, 3: 0xE, 4: 0xD, 5: 0x9, 6: 0xD, 7: 0xD, 8: 0xB, 9: 0xB, 11: 0x7,
                         13: 0xE, 15: 0xD, 17: 0x7},
         expected_summed={4: 0xE, 5: 0xC},
         expected_macs={0: model.DEADLINE, 3: model.DEADLINE, 7: model.DEADLINE}),
    Case("user_off_split", 14, 113,
         words=[word for block in range(14) for word in default_words(block)], accesses=split_accesses(),
         expected_users={block: split_outcome()[0].get(block, 0x5) for block in range(14)},
         expected_summed=split_outcome()[1], user_ctrl=SPLIT_USERS),
]


# -----------------------------------------------------------------------------
# Cycles of the spectrum buffer
# -----------------------------------------------------------------------------
# m of an early MAC, as a phase, and the first offer after it
M_EARLY = model.MAC_EARLIEST
AFTER_M = M_EARLY + 5


def pairs_of(block, users, first, last, cycle, data_block=None):
    """Pairs first..last of the users in the mask, interleaved by pair."""
    return [model.SpectrumWord(block, u, p, cycle, data_block=data_block)
            for p in range(first, last + 1) for u in users_of(users)]


def split_block(block, early, late, late_offer, early_last=40):
    """A block sent during the MAC of the block before: pairs 0 to early_last
    of the users of early from m + 5, the late user's pair 0 offered in
    late_offer, so that the hold takes it one cycle later, then the rest."""
    mac = at(block - 1, M_EARLY)
    words = pairs_of(block, early, 0, early_last, mac + 5)
    words += pairs_of(block, late, 0, 0, late_offer)
    words += pairs_of(block, early, early_last + 1, HALF - 2, 0)
    words += pairs_of(block, late, 1, HALF - 2, 0)
    return words + pairs_of(block, ALL, HALF - 1, HALF - 1, 0)


def streamed_block(block, first, others):
    """The users of first streamed during the MAC of the block before, one
    after the other, then the others interleaved and every pair-127 word."""
    mac = at(block - 1, M_EARLY)
    words = [model.SpectrumWord(block, u, p, mac + 5) for u in users_of(first) for p in range(HALF - 1)]
    words += pairs_of(block, others, 0, HALF - 2, 0)
    return words + pairs_of(block, ALL, HALF - 1, HALF - 1, 0)


# The IN_USE slots are freed in m + 639, before the word of that cycle. Every
# block 0 is in bank 0. User 3's pair 0 of block 1, accepted in m + 637,
# still finds its slot IN_USE and goes to bank 1 with the others, so MAC 1
# reads bank 1 alone and user 3's block 2, streamed during it, never waits.
# User 2's pair 0 of block 3, accepted in m + 638 of MAC 2, finds its slot
# FREE and goes to bank 0, while users 0, 1 and 3 go to bank 1. User 2's
# block 4, streamed during MAC 3, then goes to bank 1, which MAC 3 reads for
# three users, so the FIFO fills and the port takes two words in every five
# cycles. Among those words user 2 repeats two pairs, which are dropped but
# held in the capture register, and user 0 is off for a while, so that its
# words are discarded at the port and never held. User 0 sends block 4 again
# after its bit is cleared.
def slot_free_words():
    words = default_words(0)
    words += split_block(1, 0x7, 0x8, at(0, M_EARLY + 636))
    words += streamed_block(2, 0x8, 0x7)
    words += split_block(3, 0xB, 0x4, at(2, M_EARLY + 637))
    mac = at(3, M_EARLY)
    fill = []
    for pair in range(HALF - 1):
        fill.append(model.SpectrumWord(4, 2, pair, mac + 5))
        if pair in (30, 31):
            fill.append(model.SpectrumWord(4, 2, pair, mac + 5))
        if 60 <= pair < 90:
            fill.append(model.SpectrumWord(4, 0, pair - 60, mac + 5, data_block=3))
    words += fill
    words += pairs_of(4, 0xB, 0, HALF - 2, at(3, M_EARLY + 660))
    words += pairs_of(4, ALL, HALF - 1, HALF - 1, 0)
    for block in range(5, 10):
        words += default_words(block)
    return words


SLOT_FREE_ACCESSES = [
    status_read(3, M_EARLY),
    exact(3, M_EARLY + 60, 0x010),
    exact(3, M_EARLY + 400, 0x000),
]


# The pair-127 hold begins in cycle m. User 3's last word of blocks 1 to 5
# is offered in cycles m - 4 to m of a MAC that starts at the deadline
# without waiting for it: taken in m - 4 and m - 3, dropped in m - 2 and
# m - 1 with the block discarded, and refused in m until phase 540 of the
# next frame, which holds every word behind it. In blocks 7 and 8 user 0
# sends a second block after its first, whose last word is offered in
# m - 1 and m of an early MAC, and user 1's pair 0 of the next block is
# offered in m, where the hold refuses its first cycle.
PAIR_HOLD_LAST = {1: -4, 2: -3, 3: -2, 4: -1, 5: 0}


def pair_hold_words():
    words = default_words(0)
    for block, offset in PAIR_HOLD_LAST.items():
        words += pairs_of(block, ALL, 0, HALF - 2, at(block - 1, 1300))
        words += pairs_of(block, 0x7, HALF - 1, HALF - 1, 0)
        words += pairs_of(block, 0x8, HALF - 1, HALF - 1, at(block, model.DEADLINE + offset))
    words += default_words(6) + default_words(7)
    for block, offset in ((7, -1), (8, 0)):
        words += pairs_of(block, 0x1, 0, HALF - 2, 0, data_block=block - 1)
        words += pairs_of(block, 0x1, HALF - 1, HALF - 1, at(block, M_EARLY + offset), data_block=block - 1)
        words += pairs_of(block + 1, 0x2, 0, 0, at(block, M_EARLY))
        words += pairs_of(block + 1, 0xD, 0, 0, 0)
        words += pairs_of(block + 1, ALL, 1, HALF - 2, 0)
        words += pairs_of(block + 1, ALL, HALF - 1, HALF - 1, 0)
    return words


PAIR_HOLD_ACCESSES = [status_read(block, model.DEADLINE - 1) for block in (1, 3)]

CASES += [
    Case("slot_free", 10, 114,
         words=slot_free_words(), accesses=SLOT_FREE_ACCESSES, expected_lates=0),
    Case("pair_hold", 10, 115,
         words=pair_hold_words(), accesses=PAIR_HOLD_ACCESSES,
         expected_users={3: 0x7, 4: 0x7, 5: 0x7},
         expected_macs={1: model.DEADLINE, 2: model.DEADLINE, 3: model.DEADLINE, 4: model.DEADLINE,
                        5: model.DEADLINE},
         expected_lates=5),
]


# STATUS[16] against the cycle of the last word. Users 0 to 2 are READY
# early, and user 3's pair-127 word of blocks 1 to 4 is accepted at phases
# 1,255 to 1,258, READY for the decisions from three cycles later. At 1,255
# the decision at phase 1,258 finds every user READY and records 0, at 1,256
# and 1,257 the block is READY only for the take in m - 1 and the bit is 1,
# and at 1,258 the word is dropped with its block discarded. STATUS is read
# in m of each MAC.
DEADLINE_BIT_LAST = {1: -5, 2: -4, 3: -3, 4: -2}


def deadline_bit_words():
    words = default_words(0)
    for block, offset in DEADLINE_BIT_LAST.items():
        words += pairs_of(block, ALL, 0, HALF - 2, at(block - 1, 1300))
        words += pairs_of(block, 0x7, HALF - 1, HALF - 1, 0)
        words += pairs_of(block, 0x8, HALF - 1, HALF - 1, at(block, model.DEADLINE + offset))
    for block in range(5, 10):
        words += default_words(block)
    return words


CASES += [
    Case("deadline_bit", 10, 116,
         words=deadline_bit_words(), accesses=[status_read(block, model.DEADLINE) for block in DEADLINE_BIT_LAST],
         expected_users={4: 0x7},
         expected_macs={block: model.DEADLINE for block in DEADLINE_BIT_LAST},
         expected_lates=1),
]


def port_runs(case):
    """The port model with the loose and back-to-back writes at the start and
    at the end of their span."""
    runs = []
    spacings = (0, NEXT_SPACING[1] - NEXT_SPACING[0]) if any(a.kind == NEXT_WRITE for a in case.accesses) else (0,)
    for lag in (0, LOOSE_SPAN):
        for spacing in spacings:
            shift = {LOOSE_WRITE: lag, EXACT_WRITE: 0, NEXT_WRITE: spacing}
            writes = [(a.cycle + shift[a.kind], a.address, a.value) for a in case.accesses if a.kind in WRITES]
            port = model.UserPort(case.frames, case.words, writes, user_ctrl=case.user_ctrl, spacing=case.spacing)
            runs.append(port.run())
    return runs


def port_outcome(scenario):
    """The port model's result, the same wherever the loose writes fall in
    their span. A MAC start or an acceptance cycle that moves with them is
    left open."""
    if getattr(scenario, "port", None) is not None:
        return scenario.port
    case = scenario.case
    runs = port_runs(case)
    first = runs[0]
    for run in runs[1:]:
        same = [(s.taken, s.antenna_off, s.data) for s in run.macs] == [(s.taken, s.antenna_off, s.data)
                                                                       for s in first.macs]
        if not same or (run.drops, run.lates) != (first.drops, first.lates):
            raise SystemExit(f"{case.name}: the outcome depends on when a loose write is performed")
    first.mac_open = [len({run.macs[b].m for run in runs}) > 1 for b in range(case.frames)]
    first.accept_open = [len({run.accept[i] for run in runs}) > 1 for i in range(len(case.words))]
    first.discard_open = [len({run.discarded[i] for run in runs}) > 1 for i in range(len(case.words))]
    if any(len({run.macs[b].deadline for run in runs}) > 1 for b in range(case.frames)):
        raise SystemExit(f"{case.name}: whether a MAC starts at the deadline depends on a loose write")
    for access in case.accesses:
        if access.kind == EXACT_STATUS:
            values = {run.status_at(access.cycle) for run in runs}
            if len(values) > 1:
                raise SystemExit(f"{case.name}: STATUS in cycle {access.cycle} depends on a loose write")
            access.value = values.pop()

    for block, start in enumerate(first.macs):
        expected = case.expected_macs.get(block, model.MAC_EARLIEST)
        found = None if first.mac_open[block] else start.m - at(block, 0, case.spacing)
        if found != expected:
            raise SystemExit(f"{case.name}: MAC of block {block} at phase {found}, "
                             f"the case says {expected}")
    if first.lates != case.expected_lates:
        raise SystemExit(f"{case.name}: {first.lates} user blocks discarded, "
                         f"the case says {case.expected_lates}")
    scenario.port = first
    return first


def taken_spectra(scenario):
    """Each user's X at each MAC, from the words in the slot that it took."""
    spectra = []
    for start in port_outcome(scenario).macs:
        per_user = []
        for user in range(model.USERS):
            if start.data[user] is None:
                per_user.append(None)
                continue
            words = [model.words_from_spectrum(*scenario.spectra[start.data[user][p]][user])[p]
                     for p in range(HALF)]
            per_user.append(model.spectrum_from_words(words))
        spectra.append(per_user)
    return spectra


def write_port_files(scenario, folder):
    case = scenario.case
    port = port_outcome(scenario)
    words = []
    for index, word in enumerate(case.words):
        line = (word.block << 59) | (word.user << 57) | (word.pair << 50) | (word.data_block << 45)
        line |= (word.pace << 43) | (int(port.discarded[index]) << 42) | (int(port.accept_open[index]) << 41)
        line |= int(port.discard_open[index]) << 40
        line |= ((word.offer + BIAS) << 20) | (port.accept[index] + BIAS)
        words.append(line)
    write_hex(folder, "words.hex", 16, words)
    accesses = [(a.address << 64) | ((a.cycle // (HALF * case.spacing)) << 56) | (a.kind << 52)
                | ((a.cycle + BIAS) << 32) | a.value for a in case.accesses]
    write_hex(folder, "access.hex", 19, accesses)
    macs = [(int(port.mac_open[b]) << 15) | (int(s.deadline) << 14) | (s.m - at(b, 0, case.spacing))
            for b, s in enumerate(port.macs)]
    write_hex(folder, "macs.hex", 4, macs)
    write_hex(folder, "counts.hex", 4, [port.drops, port.lates])
    return {"words.hex": len(words), "access.hex": len(accesses), "macs.hex": len(macs), "counts.hex": 2}


def qpsk(rng, length, rms):
    """QPSK chips at two samples per chip through a windowed-sinc pulse."""
    chips = length // 2 + 32
    symbols = rng.choice([-1.0, 1.0], chips) + 1j * rng.choice([-1.0, 1.0], chips)
    upsampled = np.zeros(2 * chips, dtype=complex)
    upsampled[::2] = symbols
    taps = np.arange(-15, 16)
    pulse = 0.6 * np.sinc(0.6 * taps) * np.hamming(taps.size)
    signal = np.convolve(upsampled, pulse)[32:32 + length]
    return signal * rms / np.sqrt(np.mean(np.abs(signal) ** 2))


def channel(rng, taps, energy):
    profile = np.exp(-np.arange(taps) / 2.0)
    response = (rng.normal(size=taps) + 1j * rng.normal(size=taps)) * profile
    return response * np.sqrt(energy / np.sum(np.abs(response) ** 2))


def quantize(values, scale, bits):
    scaled = np.asarray(values, dtype=complex) * scale
    real = np.floor(scaled.real + 0.5).astype(np.int64)
    imag = np.floor(scaled.imag + 0.5).astype(np.int64)
    clipped = model.count_clipped(real, bits) + model.count_clipped(imag, bits)
    return model.saturate(real, bits), model.saturate(imag, bits), clipped


def causal_filter(taps, signal):
    return np.convolve(signal, taps)[:signal.size]


class Scenario:
    """Signals, channels and coefficient sets of one case."""

    def __init__(self, case):
        self.case = case
        rng = np.random.default_rng(case.seed)
        frames = case.frames
        length = HISTORY + frames * HALF
        self.length = length

        # transmitted signals, quieter where the case asks
        envelope = np.ones(length)
        for first, end, gain in case.quiet:
            envelope[HISTORY + first:HISTORY + end] = gain
        self.users = []
        for _ in range(model.USERS):
            real, imag, _ = quantize(qpsk(rng, length, USER_RMS) * envelope, 1.0, 12)
            self.users.append(real + 1j * imag)
        desired = qpsk(rng, length, DESIRED_RMS) * envelope
        noise = (rng.normal(size=(model.ANTENNAS, length))
                 + 1j * rng.normal(size=(model.ANTENNAS, length))) * NOISE_RMS / np.sqrt(2)

        # channels: version 0 from the start, version 1 after a change
        changes = {later.antenna: later for later in case.later_sets}
        self.desired_channels = []
        self.user_channels = []
        for antenna in range(model.ANTENNAS):
            versions = 2 if antenna in changes else 1
            self.desired_channels.append([channel(rng, DESIRED_TAPS, 1.0) for _ in range(versions)])
            self.user_channels.append([[channel(rng, USER_TAPS, USER_CHANNEL_ENERGY)
                                        for _ in range(model.USERS)] for _ in range(versions)])

        # Matched filters of the desired channel give causal weights, so the time
        # aliasing of the window stays in the half that overlap-save discards.
        self.weights = [[np.conj(g[::-1]) for g in versions] for versions in self.desired_channels]
        weight_peak = max(np.max(np.abs(np.fft.fft(w, POINTS).view(float)))
                          for versions in self.weights for w in versions)
        weight_scale = min(1.0, WEIGHT_LIMIT / weight_peak)
        self.weights = [[w * weight_scale for w in versions] for versions in self.weights]
        coef_peak = max(np.max(np.abs((np.fft.fft(w, POINTS) * np.fft.fft(h, POINTS)).view(float)))
                        for antenna in range(model.ANTENNAS)
                        for version, w in enumerate(self.weights[antenna])
                        for h in self.user_channels[antenna][version])
        user_scale = min(1.0, COEF_LIMIT / coef_peak)
        self.user_channels = [[[h * user_scale for h in users] for users in versions]
                              for versions in self.user_channels]

        # antennas, with and without the users
        self.tone_report = []
        version_at = np.zeros((model.ANTENNAS, length), dtype=int)
        for antenna, later in changes.items():
            version_at[antenna, HISTORY + later.channel_frame * HALF:] = 1
        interferers = np.zeros((model.ANTENNAS, length), dtype=complex)
        for first_frame, lane in case.tones:
            interferers += self.tone(first_frame, lane)
        for frame, offsets, amplitude in case.pulses:
            for offset in offsets:
                interferers[:, HISTORY + frame * HALF + offset] += amplitude
        self.antennas = []
        self.clean_antennas = []
        self.input_clipped = 0
        for antenna in range(model.ANTENNAS):
            interference = np.zeros(length, dtype=complex)
            background = noise[antenna] + interferers[antenna]
            for version in range(len(self.desired_channels[antenna])):
                select = version_at[antenna] == version
                part = causal_filter(self.desired_channels[antenna][version], desired)
                background[select] += part[select]
                for user in range(model.USERS):
                    part = causal_filter(self.user_channels[antenna][version][user], self.users[user])
                    interference[select] += part[select]
            real, imag, clipped = quantize(background + interference, 1.0, 12)
            self.input_clipped += clipped
            self.antennas.append(real + 1j * imag)
            real, imag, _ = quantize(background, 1.0, 12)
            self.clean_antennas.append(real + 1j * imag)

        # user spectra per block, LSB = 16 units of the DFT
        self.spectra = []
        self.spectrum_clipped = 0
        for block in range(frames):
            start = HISTORY + (block - 1) * HALF
            per_user = []
            for user in range(model.USERS):
                real, imag, clipped = quantize(np.fft.fft(self.users[user][start:start + POINTS]), 1 / 16, 12)
                self.spectrum_clipped += clipped
                per_user.append((real, imag))
            self.spectra.append(per_user)

        # coefficient sets: 0..3 first, then later sets in number order
        self.sets = [self.coefficient_set(antenna, 0) for antenna in range(model.ANTENNAS)]
        for later in sorted(case.later_sets, key=lambda item: item.number):
            assert later.number == len(self.sets)
            self.sets.append(self.coefficient_set(later.antenna, 1))
        for scaled in sorted(case.scaled_sets, key=lambda item: item.number):
            assert scaled.number == len(self.sets)
            self.sets.append(self.coefficient_set(scaled.antenna, 0, scaled.weight_scale))

    def tone(self, first_frame, lane):
        """Narrowband interferer over two frames that drives Z of one lane into saturation.

        Antenna a's tone phase puts its Z on axis +I, +Q, -I or -Q (a = 0..3) in the block
        whose window the tone fills, so every lane of that parity clips with each sign.
        """
        spectra = np.array([np.fft.fft(versions[0], POINTS) for versions in self.weights])
        strength = np.min(np.abs(spectra), axis=0)
        bin_index = lane + 2 * int(np.argmax(strength[lane::2]))
        amplitude = np.ceil(TONE_OVERDRIVE * 32768 / (64 * strength[bin_index]))
        time = np.arange(self.length) - HISTORY
        span = (time >= first_frame * HALF) & (time < (first_frame + 2) * HALF)
        carrier = np.exp(2j * np.pi * bin_index * (time - first_frame * HALF) / POINTS) * span
        tones = np.zeros((model.ANTENNAS, self.length), dtype=complex)
        for antenna in range(model.ANTENNAS):
            phase = antenna * np.pi / 2 - np.angle(spectra[antenna, bin_index])
            tones[antenna] = amplitude * np.exp(1j * phase) * carrier
        self.tone_report.append(f"bin {bin_index}, amplitude {amplitude:.0f}, frames "
                                f"{first_frame} and {first_frame + 1}")
        return tones

    def coefficient_set(self, antenna, version, weight_scale=1.0):
        weight = np.fft.fft(self.weights[antenna][version], POINTS) * weight_scale
        coef_real = np.zeros((model.USERS, POINTS), dtype=np.int64)
        coef_imag = np.zeros((model.USERS, POINTS), dtype=np.int64)
        for user in range(model.USERS):
            product = weight * np.fft.fft(self.user_channels[antenna][version][user], POINTS)
            coef_real[user], coef_imag[user], clipped = quantize(product, 16384, 16)
            assert clipped == 0
        weight_real, weight_imag, clipped = quantize(weight, 16384, 16)
        assert clipped == 0
        return model.CoefficientSet(coef_real, coef_imag, weight_real, weight_imag)

    def stream(self, antennas):
        frames = self.case.frames
        samples = np.array([a[HISTORY:] for a in antennas])
        valid = np.ones((model.ANTENNAS, frames * HALF), dtype=bool)
        for antenna, first, count in self.case.missing:
            valid[antenna, first:first + count] = False
        samples = np.where(valid, samples, 0)
        return samples.real.astype(np.int64), samples.imag.astype(np.int64), valid

    def schedule(self, cancel=True):
        def prepared(coefficients):
            if cancel:
                return coefficients
            return model.CoefficientSet(np.zeros_like(coefficients.coef_real),
                                        np.zeros_like(coefficients.coef_imag),
                                        coefficients.weight_real, coefficients.weight_imag)

        plan = {0: {antenna: prepared(self.sets[antenna]) for antenna in range(model.ANTENNAS)}}
        for later in self.case.later_sets:
            for block in later.incomplete:
                plan.setdefault(block, {})[later.antenna] = None
            plan.setdefault(later.used_from, {})[later.antenna] = prepared(self.sets[later.number])
        for block, events in self.case.set_events.items():
            for antenna, number in events.items():
                plan.setdefault(block, {})[antenna] = None if number is None else prepared(self.sets[number])
        return plan

    def users_taken(self):
        if self.case.words:
            return [start.taken for start in port_outcome(self).macs]
        return [self.case.users.get(block, ALL) for block in range(self.case.frames)]

    def run(self, antennas, cancel=True):
        real, imag, valid = self.stream(antennas)
        spectra, antenna_off = self.spectra, antenna_off_plan(self.case.ctrl_writes)
        if self.case.words:
            spectra = taken_spectra(self)
            antenna_off = {b: s.antenna_off for b, s in enumerate(port_outcome(self).macs)}
        return model.run_stream(real, imag, valid, spectra, self.schedule(cancel),
                                self.users_taken(), self.case.dropped, antenna_off,
                                self.case.restarts)


# -----------------------------------------------------------------------------
# Cancellation figure
# -----------------------------------------------------------------------------
def output_of(results):
    return np.concatenate([r.out_real + 1j * r.out_imag for r in results])


def cancellation(full, uncancelled, clean, blocks):
    def power(values):
        return float(np.sum(np.abs(values) ** 2))

    select = np.concatenate([np.arange(b * HALF, (b + 1) * HALF) for b in blocks])
    residual = power(full[select] - clean[select])
    interference = power(uncancelled[select] - clean[select])
    return 10 * np.log10(interference / max(residual, 1e-9))


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------
def write_hex(folder, name, digits, values):
    with open(os.path.join(folder, name), "w") as handle:
        handle.write(f"// {name}: generated by model/gen_cases.py, not edited by hand\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def write_case(scenario, results, folder):
    case = scenario.case
    os.makedirs(folder, exist_ok=True)
    real, imag, _ = scenario.stream(scenario.antennas)

    antenna_words = []
    for position in range(case.frames * HALF):
        word = 0
        for antenna in reversed(range(model.ANTENNAS)):
            word = (word << 24) | model.pack_sample(real[antenna, position], imag[antenna, position])
        antenna_words.append(word)
    write_hex(folder, "ant.hex", 24, antenna_words)

    user_words = []
    for block in range(case.frames):
        for user in range(model.USERS):
            user_words += model.words_from_spectrum(*scenario.spectra[block][user])
    write_hex(folder, "usr.hex", 12, user_words)

    coef_words = []
    for coefficients in scenario.sets:
        coef_words += coefficients.words()
    write_hex(folder, "coef.hex", 16, coef_words)

    output_words = [model.pack_sample(i, q) for r in results for i, q in zip(r.out_real, r.out_imag)]
    write_hex(folder, "exp.hex", 6, output_words)
    write_hex(folder, "blocks.hex", 4, [r.record() for r in results])
    sizes = {"ant.hex": len(antenna_words), "usr.hex": len(user_words), "coef.hex": len(coef_words),
             "exp.hex": len(output_words), "blocks.hex": len(results)}
    if case.ctrl_writes:
        write_hex(folder, "ctrl.hex", 4, [write.word() for write in case.ctrl_writes])
        sizes["ctrl.hex"] = len(case.ctrl_writes)
    if case.words:
        sizes.update(write_port_files(scenario, folder))
    return sizes


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def check_outcome(case, results):
    for block, result in enumerate(results):
        summed = 0 if block == 0 else case.expected_summed.get(block, ALL)
        users = (case.expected_users if case.words else case.users).get(block, ALL)
        dropped = block in case.dropped
        found = (result.summed, result.users, result.zero_block)
        if found != (summed, users, dropped):
            raise SystemExit(f"{case.name}: block {block} gives {found}, the case table says "
                             f"{(summed, users, dropped)}")


def generate(case, folder, verbose=False):
    scenario = Scenario(case)
    results = scenario.run(scenario.antennas)
    check_outcome(case, results)
    uncancelled = output_of(scenario.run(scenario.antennas, cancel=False))
    clean = output_of(scenario.run(scenario.clean_antennas, cancel=False))
    full = output_of(results)

    counted = [b for b, r in enumerate(results) if r.summed and not r.zero_block]
    complete = [b for b in counted if results[b].users == ALL]
    overall = cancellation(full, uncancelled, clean, counted)
    per_block = {b: cancellation(full, uncancelled, clean, [b]) for b in counted}
    sizes = write_case(scenario, results, folder)

    saturated = []
    for block, result in enumerate(results):
        hits = ", ".join(f"{key} {count}" for key, count in sorted(result.stats.items()) if count)
        if hits:
            saturated.append(f"b{block}: {hits}")
    if complete:
        low = min(per_block[b] for b in complete)
        high = max(per_block[b] for b in complete)
        span = f"blocks with every user {low:5.1f} .. {high:5.1f} dB"
    else:
        span = "no block with every user"
    print(f"{case.name:<13} {case.frames:>2} frames  cancellation {overall:5.1f} dB, {span}")
    print(f"{'':<13} lines " + ", ".join(f"{name} {count}" for name, count in sizes.items()))
    print(f"{'':<13} saturation: {'; '.join(saturated) if saturated else 'none'}; "
          f"input clipped {scenario.input_clipped}, spectra clipped {scenario.spectrum_clipped}")
    for line in scenario.tone_report:
        print(f"{'':<13} tone: {line}")
    if verbose:
        for block in counted:
            result = results[block]
            print(f"{'':<13} b{block:<2} users {result.users:x} summed {result.summed:x} "
                  f"fft_exp {result.fft_exponents} ifft_exp {result.ifft_exponent} "
                  f"cancellation {per_block[block]:5.1f} dB")
    return overall


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases under tests/cases.")
    parser.add_argument("--out", default=CASES_DIR, help="folder that receives one folder per case")
    parser.add_argument("--verbose", action="store_true", help="print figures per block")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()

    names = arguments.cases or [case.name for case in CASES]
    unknown = set(names) - {case.name for case in CASES}
    if unknown:
        parser.error(f"unknown case {', '.join(sorted(unknown))}")
    for case in CASES:
        if case.name in names:
            generate(case, os.path.join(arguments.out, case.name), arguments.verbose)


if __name__ == "__main__":
    main()
