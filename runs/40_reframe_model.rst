=====================================================
Run 40: reframe time and false locks on the model
=====================================================

1. Outcome
==========

Run 40 measures how long a channel takes to frame on random payload, and how
often it locks falsely, on the reference model (``model/``, unchanged since
commit bd08e09) with Python 3.11.7. It replaces the estimates of the
Specification and Plan, sections 3.7 and 5.3, with these figures. It runs no
RTL simulation and no stage of the flow. The model and the RTL are compared
word by word in every bench case, but the long random runs below were made on
the model alone.

The DS3 estimate of 8,925 line bits is near the 9,204 to 9,754 bits of a hunt
from the reset context, but a reframe after a loss of frame takes about
3,450 bits longer. False locks are more than twice as frequent as the
estimate gave. An E3 channel needs 2 frames after an FA loss of frame, not
1.5.

2. Method
=========

Every run drives channel 0 alone with one word per cycle from the model's own
signal generators (``model/pfm_signals.py``) on random payload. A hunt from
the reset context starts from a new model, with the mode written, the
generator at a random bit of its frame and a new seed, 250 times per run. A
reframe follows 150 to 450 words in frame: three F bits in a row are sent
wrong (DS3) or four FA words in a row carry one wrong bit (E3), and the time
is counted from the word after the one that detects the loss. Time runs to
the word that takes the channel into frame with the model's ``pos`` equal to
the generator's bit position, so a false lock is counted with the hunt that
follows it. Rejected candidates are CONFIRM to HUNT transitions.

The script was kept outside the repository and read as follows.

.. code-block:: python

   import random
   import sys

   sys.path.insert(0, sys.argv[1])

   from pfm_model import PfmModel, MODE_M23, MODE_CBIT, MODE_E3, HUNT, CONFIRM, INFRAME, DS3_FRAME, E3_FRAME
   from pfm_signals import Ds3Signal, E3Signal


   def new_model(mode):
       model = PfmModel(64)
       model.write(0x100, mode)
       model.settle()
       return model


   def lock_run(model, signal):
       """Words of channel 0 until it is in frame: words, rejected candidates, true alignment."""
       words = rejections = 0
       while words < 100000:
           before = model.context[0].state
           model.word(0, signal.next_word())
           words += 1
           after = model.context[0].state
           if before == CONFIRM and after == HUNT:
               rejections += 1
           if after == INFRAME:
               return words, rejections, model.context[0].pos == signal.frame_of_next_word()[1]
       raise RuntimeError("no lock")


   def until_out_of_frame(model, signal):
       words = 0
       while model.context[0].state == INFRAME:
           model.word(0, signal.next_word())
           words += 1
       return words


   def ds3_run(mode, seed, reframes):
       rng = random.Random(seed)
       tally = {"locks": 0, "false locks": 0, "false lock bits": []}

       def until_true_lock(model, signal, times, rejected):
           bits = rejections_total = 0
           while True:
               words, rejections, true = lock_run(model, signal)
               bits += 32 * words
               rejections_total += rejections
               tally["locks"] += 1
               if true:
                   times.append(bits)
                   rejected.append(rejections_total)
                   return
               tally["false locks"] += 1
               held = 32 * until_out_of_frame(model, signal)
               tally["false lock bits"].append(held)
               bits += held

       fresh, fresh_rejected = [], []
       for _ in range(reframes // 4):
           model = new_model(mode)
           signal = Ds3Signal(cbit=(mode == MODE_CBIT), seed=rng.randrange(1 << 30), start=rng.randrange(DS3_FRAME))
           until_true_lock(model, signal, fresh, fresh_rejected)

       after_loss, after_loss_rejected = [], []
       for _ in range(reframes):
           for _ in range(rng.randrange(150, 450)):
               model.word(0, signal.next_word())
           for index in range(3):
               signal.inject("F", signal.frame + 1, index)
           until_out_of_frame(model, signal)
           until_true_lock(model, signal, after_loss, after_loss_rejected)
       return fresh, fresh_rejected, after_loss, after_loss_rejected, tally


   def e3_run(seed, reframes):
       rng = random.Random(seed)
       false_locks = 0
       fresh = []
       for _ in range(reframes // 4):
           model = new_model(MODE_E3)
           signal = E3Signal(seed=rng.randrange(1 << 30), start=rng.randrange(E3_FRAME))
           words, _, true = lock_run(model, signal)
           fresh.append(32 * words / E3_FRAME)
           false_locks += 0 if true else 1

       after_loss, rejected = [], []
       for _ in range(reframes):
           for _ in range(rng.randrange(150, 450)):
               model.word(0, signal.next_word())
           for frame in range(signal.frame + 1, signal.frame + 5):
               signal.inject("FA", frame, 0x0100)
           until_out_of_frame(model, signal)
           words, rejections, true = lock_run(model, signal)
           after_loss.append(32 * words / E3_FRAME)
           rejected.append(rejections)
           false_locks += 0 if true else 1
       return fresh, after_loss, rejected, false_locks


   def mean(values):
       return sum(values) / len(values)


   def percentile_95(values):
       return sorted(values)[int(0.95 * (len(values) - 1))]


   kind, seed, count = sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
   if kind == "e3":
       fresh, after_loss, rejected, false_locks = e3_run(seed, count)
       longer = [f > 2.01 for f in after_loss]
       print(f"e3 seed {seed}")
       print(f"  from reset context: {len(fresh)} hunts, mean {mean(fresh):.3f} frames")
       print(f"  after loss of frame: {len(after_loss)} reframes, mean {mean(after_loss):.3f} frames, "
             f"min {min(after_loss):.3f}, max {max(after_loss):.3f}")
       print(f"  over 2 frames {sum(longer)}, with a rejected candidate {sum(1 for r in rejected if r)}, "
             f"over 2 frames without one {sum(1 for l, r in zip(longer, rejected) if l and not r)}, false locks {false_locks}")
   else:
       mode = MODE_M23 if kind == "m23" else MODE_CBIT
       fresh, fresh_rejected, after_loss, after_loss_rejected, tally = ds3_run(mode, seed, count)
       print(f"{kind} seed {seed}")
       for name, times, rejected in (("from reset context", fresh, fresh_rejected),
                                     ("after loss of frame", after_loss, after_loss_rejected)):
           print(f"  {name}: {len(times)} hunts, mean {mean(times):.0f} bits, 95% {percentile_95(times)}, "
                 f"max {max(times)}, rejected candidates {mean(rejected):.1f}")
       held = tally["false lock bits"]
       print(f"  locks {tally['locks']}, false locks {tally['false locks']}, held {min(held)} to {max(held)} bits")

Each line was run in the background, six at once, as
``python3 reframe.py model KIND SEED 1000`` with KIND and SEED of m23 1, m23
2, cbit 3, cbit 4, e3 5 and e3 6. The whole run took under a minute.

3. Results
==========

The script printed the following lines.

.. code-block:: text

   m23 seed 1
     from reset context: 250 hunts, mean 9204 bits, 95% 15936, max 19648, rejected candidates 9.8
     after loss of frame: 1000 hunts, mean 12944 bits, 95% 17952, max 22720, rejected candidates 16.8
     locks 1253, false locks 3, held 576 to 1280 bits
   m23 seed 2
     from reset context: 250 hunts, mean 9754 bits, 95% 16096, max 22048, rejected candidates 10.8
     after loss of frame: 1000 hunts, mean 12787 bits, 95% 17920, max 32224, rejected candidates 16.5
     locks 1259, false locks 9, held 416 to 1792 bits
   cbit seed 3
     from reset context: 250 hunts, mean 9415 bits, 95% 15552, max 19936, rejected candidates 9.9
     after loss of frame: 1000 hunts, mean 12958 bits, 95% 17952, max 22720, rejected candidates 16.8
     locks 1254, false locks 4, held 416 to 928 bits
   cbit seed 4
     from reset context: 250 hunts, mean 9638 bits, 95% 16544, max 28576, rejected candidates 10.5
     after loss of frame: 1000 hunts, mean 13129 bits, 95% 17952, max 27456, rejected candidates 17.2
     locks 1257, false locks 7, held 608 to 2464 bits
   e3 seed 5
     from reset context: 250 hunts, mean 1.501 frames
     after loss of frame: 1000 reframes, mean 2.083 frames, min 1.996, max 4.000
     over 2 frames 80, with a rejected candidate 80, over 2 frames without one 0, false locks 0
   e3 seed 6
     from reset context: 250 hunts, mean 1.537 frames
     after loss of frame: 1000 reframes, mean 2.072 frames, min 1.996, max 4.000
     over 2 frames 71, with a rejected candidate 71, over 2 frames without one 0, false locks 0

The figures against the estimates that they replace are given in the
following table. DS3 times are in line bits at 44.736 Mbit/s.

============================== ============== ======================
Figure                         Estimate       Run 40
============================== ============== ======================
reframe time, from reset       8,925          9,204 to 9,754
reframe time, after LOF        8,925          12,787 to 13,129
false candidates per reframe   about 10       9.8 to 10.8 (from reset),
                                              16.5 to 17.2 (after LOF)
false locks                    below 0.002    23 in 5,023 locks
                               per reframe    (0.005 per lock)
E3 reframe after FA loss       1.5 frames     2.08 frames, 2 frames
                                              in 1,849 of 2,000
============================== ============== ======================

4. Cause
========

After a loss of frame the hunt pointer starts at the phase s of the word
that detected it, and the true F phase is element o of that word, so it lies
0 to 31 phases after the pointer. The in-frame words wrote the reset state
into the hunt memory, so the true phase is not yet qualified when the sweep
reaches it. The sweep passes it and goes round nearly the whole circle,
meeting about 17 false candidates where the estimate counted half a circle.
A hunt from the reset context starts at pointer 0, which is at a random
distance from the true phase, and meets about 10, as estimated. The
difference of 6.6 candidates for 3,450 bits gives about 520 bits for each,
against the estimate's 425.

The estimate of false locks assumed that a false candidate reads 010 once in
6,000. The four runs rejected about 77,600 candidates and locked falsely 23
times, about once in 3,400. The difference was not traced further. All 23
false locks ended within 416 to 2,464 bits, before the next M3 is judged, so
by the F-bit criterion.

For E3 the true FA lies one frame after the word that detects the loss, and
its confirmation takes another frame, so every reframe takes at least 2
frames. Each of the 151 reframes that took one or two frames more met a
false FA1/FA2 pattern, seen as a rejected candidate, and no reframe without
a rejected candidate took longer than 2 frames.
The estimate's 1.5 frames holds for a hunt from the reset context, measured
at 1.50 and 1.54 frames.

5. Not checked
==============

The RTL was not simulated on these runs, so the figures rest on the model's
agreement with the RTL in the bench cases. Only clean signals were used, with
no bit errors during the hunt, so the false 010 that an errored X or P bit
can give is not measured. The DS3 runs drive M23 and C-bit alike, with the
M23 stuffing bits random, and the two modes give the same figures within the
spread of the seeds.
