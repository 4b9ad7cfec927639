diff -ruN a/model/gen_pause_cases.py b/model/gen_pause_cases.py
--- a/model/gen_pause_cases.py	2026-12-21 09:13:08.769924267 +0000
+++ b/model/gen_pause_cases.py	2026-12-21 09:13:08.778420432 +0000
@@ -25,10 +25,30 @@
 EV_BIST_START = 0x0F
 EV_BIST_END = 0x10
 EV_MARK = 0x11
+EV_WATCH = 0x12
 
 MUST_DROP = 0x80
 MUST_SEND = 0x40
 
+# A decoder delay of OFFER_LEAD cycles from the first beat of the cut TTI's
+# last symbol but one places the first beat's offer at the handshake of the
+# next ds_tti_first with one finger and one code, and a beat is handed over 3
+# cycles after its offer. Offers from 5 cycles before that handshake are
+# handed over before it and must be dropped. The hold allows no handover
+# later than 2 cycles after the handshake, so offers from 1 cycle after it
+# must be cancelled.
+OFFER_LEAD = 21
+RACE_OFFERS = list(range(-8, 7)) + [8, 12, 16, 20, 40]
+RACE_OFFERS_MID = list(range(-4, 5)) + [8, 16, 40]
+RACE_OFFERS_SLOT2 = [-6, -2, -1, 0, 1, 2, 4, 8, 16, 40]
+
+# cycles after a cut that needs no hold in which re_ready must follow the link
+WATCH_CYCLES = 250
+
+
+def race_outcome(offer):
+    return MUST_DROP if offer <= -5 else MUST_SEND if offer >= 1 else 0
+
 ONE_FINGER = ((0,),) * 3
 
 
@@ -57,6 +77,11 @@
     def mark(self, index):
         self._event(EV_MARK, data=index, arg=IMMEDIATE, note="mark beat %d" % index)
 
+    def watch(self, cycles):
+        """re_ready must not hold after the ds_tti_first beat just sent."""
+        self._event(EV_WATCH, data=len(self.ds) - 1, arg=cycles | IMMEDIATE,
+                    note="watch beat %d" % (len(self.ds) - 1))
+
     def gate_re_here(self):
         """Re-encoded beats released from now on wait for every event so far."""
         self.re_event = len(self.events)
@@ -220,6 +245,45 @@
     return offer
 
 
+def symbol_beats(tti):
+    """Despread beats of the TTI's last symbol."""
+    return len(tti.fingers[(tti.symbols - 1) // 160]) * (1 + len(tti.codes))
+
+
+def offer_at_cut(cut, block, count=None):
+    """Hooks that offer the cut TTI's bits once the next ds_tti_first is taken.
+
+    The first goes into the cut TTI's last symbol but one and marks that
+    ds_tti_first, the second into the next TTI after that beat.
+    """
+    start = {}
+
+    def mark(c):
+        c.mark(len(c.ds) + 2 * symbol_beats(cut))
+        start["event"] = len(c.events)
+
+    def offer(c):
+        assert c.rx.cut_hold, "%s: cut TTI %d without a hold" % (c.name, cut.number)
+        c.re_event = start["event"]
+        c.block = block
+        c.release_re(cut, 0, count)
+        c.block = 0
+        check_solved(c, cut)
+
+    return (cut.symbols - 2, 0), mark, offer
+
+
+def check_solved(case, tti):
+    """The cut TTI's slot-0 words are cancelled with that slot's terms, so not all 0."""
+    words = [data for _, ident, _, group, data in case.stream2 if ident == tti.ident and group < 53]
+    assert words and any(words), "%s: TTI %d has no cancelled slot-0 words" % (case.name, tti.number)
+
+
+def watched(c):
+    assert not c.rx.cut_hold, "%s: watched cut needs a hold" % c.name
+    c.watch(WATCH_CYCLES)
+
+
 def case_pause_mod():
     # A pause after a full TTI with QPSK, 16QAM and 64QAM on stream 1, and
     # after a TTI with stream 2 off, whose older TTI is returned in the pause.
@@ -328,40 +392,53 @@
     return case
 
 
-def case_race_first():
-    # A TTI cut at the end of slot 0, whose set turns FULL at the next
-    # ds_tti_first, with the first beat offered around that beat; then TTIs
-    # cut inside slot 1, where no solve is open at the cut. The full TTI
-    # after each cut has no set and carries the commit of the next cut.
-    case = PauseCase("race_first", 2606, frame_tti=0, tti_base=0x90)
+def race_cuts(case, points, closing=False):
+    """Cut TTIs of the given lengths, each first beat offered at the given cycle.
+
+    The offer is counted from the handshake of the ds_tti_first beat that
+    cuts the TTI. The model takes the bits after that beat and the bench
+    offers them from the cut TTI's last symbol but one, so a block is
+    expected whole. The full TTI after each cut has no set and carries the
+    commit of the next cut. With closing, a full TTI whose bits return in
+    a pause comes last.
+    """
     rng = case.rng
     channel = random_channel(rng, (0,), powers=[1.0])
-    points = [(160, delay) for delay in range(8, 25)] + [(160, 40)] + \
-        [(250, delay) for delay in (8, 12, 14, 16, 18, 20, 24, 40)]
     cuts = [Tti(rng, codes=(6,), mod1=number % 3, mod2=number % 2, pci=number % 4,
                 channel=channel, fingers=ONE_FINGER, symbols=length, noise=0.7)
             for number, (length, _) in enumerate(points)]
     afters = [Tti(rng, codes=(6,), mod1=0, mod2=0, channel=channel, fingers=ONE_FINGER,
                   commit=False) for _ in points]
+    full = Tti(rng, codes=(6,), mod1=1, mod2=1, pci=2, channel=channel,
+               fingers=ONE_FINGER) if closing else None
     case.commit(cuts[0], block=True)
     case.send_slot(cuts[0])
-    for number, (length, delay) in enumerate(points):
+    for number, (length, offer) in enumerate(points):
         cut = cuts[number]
+        start = {}
 
-        # the delay runs from the last beat but one of the cut TTI
-        def early(c, delay=delay):
-            c.mark(len(c.ds) + 1)
+        # the delay runs from the first beat of the cut TTI's last symbol but one
+        def early(c, delay=offer + OFFER_LEAD, start=start, beats=2 * symbol_beats(cut)):
+            start["release"] = len(c.ds)
+            c.mark(len(c.ds) + beats)
             c.idle(delay, at=len(c.ds), note="decoder delay")
-            c.gate_re_here()
+            start["event"] = len(c.events)
 
-        def late(c, cut=cut, block=(number + 1) | (MUST_SEND if delay >= 40 else 0)):
+        def late(c, cut=cut, start=start, block=(number + 1) | race_outcome(offer)):
+            assert c.rx.cut_hold, "%s: cut TTI %d without a hold" % (c.name, cut.number)
+            c.re_release = start["release"]
+            c.re_event = start["event"]
             c.block = block
             c.release_re(cut)
             c.block = 0
+            c.re_release = None
 
-        send(case, cut, None, {(length - 1, 0): [early]})
-        following = cuts[number + 1] if number + 1 < len(points) else None
+        send(case, cut, None, {(length - 2, 0): [early]})
+        following = cuts[number + 1] if number + 1 < len(points) else full
         send(case, afters[number], following, {(0, 1): [late]})
+    if full is not None:
+        send(case, full)
+        pause(case, 1500, full, delay=0)
     case.send_tti(tail(rng, channel))
     case.settle()
     case.read_blocks()
@@ -369,6 +446,24 @@
     return case
 
 
+def case_race_first():
+    # TTIs cut at the end of slot 0, while that slot's solve is open, and
+    # inside slot 1, with the first beat offered from before the next
+    # ds_tti_first to well after it.
+    case = PauseCase("race_first", 2606, frame_tti=0, tti_base=0x90)
+    return race_cuts(case, [(160, offer) for offer in RACE_OFFERS]
+                     + [(250, offer) for offer in RACE_OFFERS_MID])
+
+
+def case_race_slot2():
+    # TTIs cut inside slot 2, 5 symbols in and in mid-slot. Neither has
+    # closed slot 2, so each is held as a TTI cut at a slot's end is, from
+    # the next ds_tti_first until its set turns FULL.
+    case = PauseCase("race_slot2", 2717, frame_tti=1, tti_base=0x10)
+    return race_cuts(case, [(325, offer) for offer in RACE_OFFERS_SLOT2]
+                     + [(400, offer) for offer in RACE_OFFERS_SLOT2], closing=True)
+
+
 def case_pause_core_reset():
     # A core reset in the pause after a full TTI. A despread beat, the TTI's
     # first re-encoded beat and a register read wait through the reset.
@@ -586,6 +681,235 @@
     return case
 
 
+def case_cut_no_hold():
+    # TTI 0's beats are offered while the next ds_tti_first cuts TTI 1, with
+    # stream 2 off, and then TTI 2, with no set, after slot 0. Neither cut
+    # TTI returns bits, so re_ready follows the link at both cuts.
+    case = PauseCase("cut_no_hold", 3212, frame_tti=1, tti_base=0x10)
+    rng = case.rng
+    channel = random_channel(rng, (0,), powers=[1.0])
+    older = Tti(rng, codes=(2, 9, 13), mod1=2, mod2=1, pci=1, channel=channel,
+                fingers=ONE_FINGER, noise=0.7)
+    quiet = Tti(rng, codes=(4,), mod1=1, mod2=0, s2_enable=0, pci=2, channel=channel,
+                fingers=ONE_FINGER, symbols=160)
+    unset = Tti(rng, codes=(4,), mod1=0, mod2=0, channel=channel, fingers=ONE_FINGER,
+                symbols=160, commit=False)
+
+    def returned(first, count):
+        return lambda c: c.release_re(older, first, count)
+
+    case.commit(older, block=True)
+    case.send_slot(older)
+    send(case, older, quiet)
+    send(case, quiet, None, {(140, 0): [returned(0, 240)]})
+    send(case, unset, None, {(0, 1): [watched], (140, 0): [returned(240, 240)]})
+    case.send_tti(tail(rng, channel), {(0, 1): [watched]})
+    settle_reads(case)
+    finish(case)
+    return case
+
+
+def case_cut_mixed():
+    # Stream 2 is off in TTI 0, on in TTI 1, which the next ds_tti_first cuts
+    # after slot 0, and off in TTI 2, whose commit stays pending through the
+    # cut. TTI 1's first beat is offered once that ds_tti_first is taken.
+    case = PauseCase("cut_mixed", 3313, frame_tti=2, tti_base=0x20)
+    rng = case.rng
+    channel = random_channel(rng, (0,), powers=[1.0])
+    ttis = [Tti(rng, codes=(3,), mod1=0, mod2=0, s2_enable=0, pci=0, channel=channel,
+                fingers=ONE_FINGER),
+            Tti(rng, codes=(3, 7), mod1=0, mod2=1, pci=1, channel=channel, fingers=ONE_FINGER,
+                symbols=160),
+            Tti(rng, codes=(3,), mod1=1, mod2=0, s2_enable=0, pci=2, channel=channel,
+                fingers=ONE_FINGER),
+            tail(rng, channel)]
+    case.commit(ttis[0], block=True)
+    case.send_slot(ttis[0])
+    send(case, ttis[0], ttis[1])
+    key, mark, offer = offer_at_cut(ttis[1], 1 | MUST_SEND)
+    send(case, ttis[1], ttis[2], {key: [mark]})
+    send(case, ttis[2], None, {(0, 1): [offer]})
+    case.send_tti(ttis[3])
+    case.settle()
+    case.read_blocks()
+    finish_without_overrun(case)
+    return case
+
+
+def case_cut_mixed_reverse():
+    # Stream 2 is on in TTI 0, cut after slot 0, off in TTI 1, also cut after
+    # slot 0, and on in TTI 2, whose commit stays pending through the cut.
+    # TTI 0's first beat is offered once TTI 1's ds_tti_first is taken, and
+    # its beats are still offered when TTI 2's ds_tti_first cuts TTI 1.
+    case = PauseCase("cut_mixed_reverse", 3414, frame_tti=3, tti_base=0x30)
+    rng = case.rng
+    channel = random_channel(rng, (0,), powers=[1.0])
+    ttis = [Tti(rng, codes=(5, 11), mod1=2, mod2=0, pci=2, channel=channel, fingers=ONE_FINGER,
+                symbols=160, noise=0.7),
+            Tti(rng, codes=(5,), mod1=1, mod2=0, s2_enable=0, pci=0, channel=channel,
+                fingers=ONE_FINGER, symbols=160),
+            Tti(rng, codes=(5, 11), mod1=0, mod2=1, pci=3, channel=channel, fingers=ONE_FINGER),
+            tail(rng, channel)]
+
+    def rest(c):
+        c.block = 1 | MUST_SEND
+        c.release_re(ttis[0], 64, 256)
+        c.block = 0
+
+    case.commit(ttis[0], block=True)
+    case.send_slot(ttis[0])
+    key, mark, offer = offer_at_cut(ttis[0], 1 | MUST_SEND, 64)
+    send(case, ttis[0], ttis[1], {key: [mark]})
+    send(case, ttis[1], ttis[2], {(0, 1): [offer], (140, 0): [rest]})
+    send(case, ttis[2], None, {(0, 1): [watched]})
+    case.send_tti(ttis[3])
+    case.settle()
+    case.read_blocks()
+    finish_without_overrun(case)
+    return case
+
+
+def case_hold_bist():
+    # BIST runs started in the first cycles of a cut TTI's hold, before the
+    # ds_tti_first beat has left the ingress, with the cut TTI's first beat
+    # offered since that beat was taken. The run drops the TTIs, and the
+    # waiting beats are taken after it and counted.
+    case = PauseCase("hold_bist", 3515, frame_tti=4, tti_base=0x40)
+    rng = case.rng
+    channel = random_channel(rng, (0,), powers=[1.0])
+    delays = (None, 0, 3)
+    cuts = [Tti(rng, codes=(2, 8), mod1=number % 3, mod2=1, pci=number, channel=channel,
+                fingers=ONE_FINGER, symbols=160) for number in range(len(delays))]
+    nexts = [Tti(rng, codes=(2,), mod1=0, mod2=0, channel=channel, fingers=ONE_FINGER,
+                 symbols=12, commit=False) for _ in delays]
+    full = Tti(rng, codes=(2, 8), mod1=1, mod2=2, pci=3, channel=channel, fingers=ONE_FINGER)
+    for number, delay in enumerate(delays):
+        cut = cuts[number]
+
+        def hold(c, cut=cut, delay=delay):
+            assert c.rx.cut_hold, "hold_bist: cut TTI %d without a hold" % cut.number
+            c.gate_re_here()
+            if delay is not None:
+                c.idle(delay, note="run in the hold of the cut TTI")
+            c.bist_start()
+            c.release_re(cut, 0, 4)
+            c.gating = False
+            c.bist_end()
+            c.wait_re()
+            c.read(OVERRUN_COUNT, note="overrun after the run")
+            c.gating = True
+
+        case.commit(cut, block=True)
+        case.send_slot(cut)
+        send(case, cut)
+        send(case, nexts[number], None, {(0, 1): [hold]})
+    case.commit(full, block=True)
+    case.send_slot(full)
+    send(case, full)
+    pause(case, 1500, full, delay=0)
+    settle_reads(case)
+    case.send_tti(tail(rng, channel))
+    finish(case)
+    return case
+
+
+def case_hold_core_reset():
+    # A core reset asserted in the first cycles of a cut TTI's hold, with the
+    # cut TTI's first beat offered since the next ds_tti_first was taken. The
+    # beat waits through the reset and is taken at once after it, and the
+    # reset forgot the set, so the TTI's bits are dropped and counted.
+    case = PauseCase("hold_core_reset", 3616, frame_tti=0, tti_base=0x50)
+    rng = case.rng
+    channel = random_channel(rng, (0,), powers=[1.0])
+    ttis = [Tti(rng, codes=(6, 14), mod1=1, mod2=1, pci=1, channel=channel, fingers=ONE_FINGER,
+                symbols=160),
+            Tti(rng, codes=(6,), mod1=0, mod2=0, channel=channel, fingers=ONE_FINGER,
+                symbols=12, commit=False),
+            Tti(rng, codes=(6, 14), mod1=0, mod2=2, pci=2, channel=channel, fingers=ONE_FINGER),
+            tail(rng, channel)]
+
+    def reset(c):
+        assert c.rx.cut_hold, "hold_core_reset: cut TTI without a hold"
+        c.gate_re_here()
+        c.release_re(ttis[0])
+        c.reset_core(40)
+        after_on = len(c.events)
+        c.gating = False
+        c.read(TTI_NUMBER, note="during core reset")
+        c.reset_core_release()
+        c.read(TTI_NUMBER, timing=IMMEDIATE, note="first cycle after core reset")
+        c.gating = True
+        c.ev_required = after_on
+        c.re_event = after_on
+        c.release_re(ttis[0])
+
+    case.commit(ttis[0], block=True)
+    case.send_slot(ttis[0])
+    send(case, ttis[0])
+    send(case, ttis[1], None, {(0, 1): [reset]})
+    case.wait_re()
+    case.read(OVERRUN_COUNT, note="bits of the TTI before the reset")
+
+    # The reset can catch the ds_tti_first beat in the ingress, which only the
+    # model has then taken, so the flags that its missed TTI raised are cleared.
+    case.write(STATUS, 0x3, note="clear missed and overrun flags")
+    case.commit(ttis[2], block=True)
+    case.send_slot(ttis[2])
+    send(case, ttis[2])
+    pause(case, 1500, ttis[2], delay=0)
+    settle_reads(case)
+    case.send_tti(ttis[3])
+    finish(case)
+    return case
+
+
+def case_cut_gap():
+    # TTIs cut after slot 0 and after slot 1 whose next ds_tti_first follows
+    # once the cut TTI's stream-1 words have left and 40 more cycles, so that
+    # it meets an empty skid buffer while the cut slot's solve is still open.
+    # Each cut TTI's first beat is offered 8 cycles after that beat and must
+    # take the terms of its solved slots.
+    case = PauseCase("cut_gap", 3717, frame_tti=2, tti_base=0x60)
+    rng = case.rng
+    channel = random_channel(rng, (0,), powers=[1.0])
+    ttis = [Tti(rng, codes=(2, 6), mod1=0, mod2=1, pci=1, channel=channel, fingers=ONE_FINGER,
+                symbols=160),
+            Tti(rng, codes=(2,), mod1=0, mod2=0, channel=channel, fingers=ONE_FINGER,
+                commit=False),
+            Tti(rng, codes=(3, 8), mod1=1, mod2=0, pci=2, channel=channel, fingers=ONE_FINGER,
+                symbols=320),
+            Tti(rng, codes=(3,), mod1=0, mod2=0, channel=channel, fingers=ONE_FINGER,
+                commit=False),
+            tail(rng, channel)]
+
+    def offer(tti):
+        def hook(c):
+            assert c.rx.cut_hold, "%s: cut TTI %d without a hold" % (c.name, tti.number)
+            c.idle(8, note="decoder delay after ds_tti_first")
+            c.gate_re_here()
+            c.release_re(tti)
+            check_solved(c, tti)
+        return hook
+
+    case.commit(ttis[0], block=True)
+    case.send_slot(ttis[0])
+    send(case, ttis[0])
+    case.wait_out()
+    case.idle(40, note="despread gap before the next ds_tti_first")
+    case.gate_events()
+    send(case, ttis[1], ttis[2], {(0, 1): [offer(ttis[0])]})
+    settle_reads(case)
+    send(case, ttis[2])
+    case.wait_out()
+    case.idle(40, note="despread gap before the next ds_tti_first")
+    case.gate_events()
+    send(case, ttis[3], None, {(0, 1): [offer(ttis[2])]})
+    settle_reads(case)
+    case.send_tti(ttis[4])
+    finish(case)
+    return case
+
+
 def finish_without_overrun(case):
     """Final reads, leaving out OVERRUN_COUNT and its flag, which dropped blocks change."""
     case.settle()
@@ -601,11 +925,18 @@
     "cut_slot": case_cut_slot,
     "race_terms": case_race_terms,
     "race_first": case_race_first,
+    "race_slot2": case_race_slot2,
     "pause_core_reset": case_pause_core_reset,
     "pause_cfg_reset": case_pause_cfg_reset,
     "pause_bist": case_pause_bist,
     "bist_slot2": case_bist_slot2,
     "set_taken": case_set_taken,
+    "cut_no_hold": case_cut_no_hold,
+    "cut_mixed": case_cut_mixed,
+    "cut_mixed_reverse": case_cut_mixed_reverse,
+    "hold_bist": case_hold_bist,
+    "hold_core_reset": case_hold_core_reset,
+    "cut_gap": case_cut_gap,
     "bad_drop": case_bad_drop,
 }
 
diff -ruN a/model/mrx_model.py b/model/mrx_model.py
--- a/model/mrx_model.py	2026-12-21 09:13:08.770240000 +0000
+++ b/model/mrx_model.py	2026-12-21 09:13:08.778501784 +0000
@@ -309,6 +309,8 @@
         self.phase = WAITING
         self.current = None
         self.closed = False
+        self.slot2_ended = False
+        self.cut_hold = False
         self.current_id = 0
         self.next = None
         self.symbol = 0
@@ -384,6 +386,12 @@
             self.advance = True
 
     def _tti_start(self, tti):
+        # A TTI whose slot 2 has not ended is cut short by this beat. re_ready is
+        # held from its handshake until the cut slot's terms are stored, but only
+        # where bits can return, so the cut TTI's own set and stream 2 decide.
+        self.cut_hold = (self.phase == RUNNING and not self.slot2_ended
+                         and self.current is not None and self.current.s2_enable == 1)
+        self.slot2_ended = False
         if self.first_tti:
             self._copy_point()
         self.phase = RUNNING
@@ -529,6 +537,8 @@
     def _slot_end(self):
         last_slot = self.slot == 2
         this_tti = self.current
+        if last_slot:
+            self.slot2_ended = True
         next_tti = self.next if last_slot else self.current
 
         r11, r22, r21_re, r21_im = [f_from_int(v) for v in self.r_current]
