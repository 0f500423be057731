.. ----------------------------------------------------------------------------
.. DR24.rst
.. Idle gaps in the ADC stream, fixed in the capture
.. ----------------------------------------------------------------------------

===================================================
DR24: idle gaps in the ADC stream, fixed in capture
===================================================

1 Cause
=======

The capture numbered the cavities by counting accepted words and passed every
word on, whatever its time. Each cavity's DAC slot keeps a fixed phase to
the frames, so a gap of ``g`` ADC cycles moved every later word ``2g`` DAC
cycles later against its slot. Between frames this made the following words
miss their slots in every round, until a frame error brought a realign mark
(review finding DR-24). Inside a frame it was worse, because a delayed word
of a late cavity could reach the FIFO head in the next round, wait there for
its own slot and hold back the words behind it, the realign word among
them. The output schedule cannot tell such a word from one that is early by
the normal margin, as the trials in the record of R07 showed: a normal word
comes 3 to 5 slots ahead, a delayed one 5 to 7. Only the capture sees the
exact ADC cycle of each word.

The testbench's probe in the ``frames`` run printed the misses and did not
judge them. In the sign-off command's bench check on commit ``abef39a`` it
gave, for one pulse per gap length::

    idle gap of 2 ADC cycles between frames: missing samples a frame 0.00 before it,
      3.69 in rounds 1 to 4 after it, 3.71 in rounds 5 to 10, 4.29 in rounds 11 to 16
    idle gap of 3 ADC cycles between frames: missing samples a frame 0.00 before it,
      3.50 in rounds 1 to 4 after it, 1.62 in rounds 5 to 10, 1.58 in rounds 11 to 16

2 Fix
=====

Two rules were added to the capture, which the Field Regulator Specification,
section 4.1, now gives:

- A follower that comes after a gap inside its frame is dropped, and so is
  the rest of that frame. The dropped words are still counted, so early and
  late markers are found as before.
- A marker that does not come a whole number of frames (8 ADC cycles) after
  the previous marker carries the realign mark. Lost whole frames keep the
  phase and only miss their slots.

The capture gained one flop for the dropped frame and a 3-bit counter of ADC
cycles since the last marker, each with its asynchronous reset. The output
schedule is unchanged, because every word that reaches it now comes at the
frame phase or carries the realign mark. No gap raises ``FRAME_ERROR``. The
outcome at the DAC bus for each gap is listed in the Field Regulator
Interface, section 2.1.

Dropping the delayed followers costs those cavities one repeated sample, and
the realign clears every lane for 4 to 18 DAC cycles and ramps it back in
one frame. A gap of 1 often still meets the slots, but whether it does
depends on the clock phases, so every change of the frame phase realigns.
Keeping the lanes running through a phase change was not taken,
because the CIC lanes rely on a load every 16 DAC cycles, and holding the
delayed words for the next round would add a frame of latency with every
gap.

3 Bench
=======

The gap probe was replaced by checks in the ``frames`` run. Each gap case
runs in a pulse of pure feedforward whose drive changes in every frame, with
the lanes compared with the reference model throughout. The model takes
every capture edge, drops and realigns by the rules above, and the bench
checks its realign marks and dropped words against the expected counts. The
run covers gaps of 1 to 7 ADC cycles between frames, the same lengths inside
a frame at two positions each (7 also before words 2 and 4), a lost frame
alone, a gap of 2 between frames and gaps of 5 before word 4 and 7 before
word 1 each followed by a lost frame, and a gap of 3 inside a frame completed
to a whole frame, 28 cases in all. It fails on
any lane output that differs from the model, a missing ``OUTPUT_MISSING``
where a lane must miss, ``OUTPUT_MISSING`` from the second round after the
gap, ``FRAME_ERROR``, or a lane that does not lock exactly once after a
realign.

The new checks were run on the capture of R07 (commit ``abef39a``) with the
testbench of commit ``4579831``, built with the sign-off command's simulator
options, and on the fixed capture with the testbench of commit ``106bcd7``,
which adds one check of the model's drops. On R07 the ``frames`` run stops at its
first failure, the first gap case::

    [370449.0 ns] frames: DAC lane 0: not cleared to zero after a reset or
      realign (output 3822, -848)

Run again with the error limit lifted and a 20 ms watchdog, every one of the
28 gap cases failed, with 448 failures in all, for example::

    [375791.0 ns] frames: gap of 1 between frames: 0 lane locks, expected 8
    [490771.0 ns] frames: gap of 2 between frames: OUTPUT_MISSING from the
      second round after the gap
    [2022231.0 ns] frames: gap of 7 before word 1: 0 lane locks, expected 8

On R07 nothing realigns between the cases, so the later ones also carry the
shift of the earlier ones. With the fix, the sign-off command's bench check
(``--only lock,design,bench,coverage,mutants``) passed every run, and the
``frames`` run ended in::

    frames: 1581 checks, 0 failed, 896500 DAC samples compared, 240 lane
      locks, 62701 words taken
    frames: ADC-to-DAC latency 135.2 to 145.8 ns over 240 locks

Each gap case printed its outcome, for example::

    gap of 2 between frames: 1 realign, 0 words dropped, OUTPUT_MISSING 0,
      lanes locked 222.7 ns after the gap
    gap of 3 before word 2 and 5 before the next marker: 0 realign, 6 words
      dropped, OUTPUT_MISSING 1, lanes locked 95.5 ns after the gap
    gap of 7 before word 1, then a lost frame: 1 realign, 7 words dropped,
      OUTPUT_MISSING 1, lanes locked 381.8 ns after the gap

The table below compares the two captures. The R07 column takes the
``frames`` figures from the runs above and from the old probe's run on the
same RTL, and coverage, mutants and synthesis from the R07 sign-off and a
synthesis of the freeze commit's RTL. The fixed column comes from the sign-off
command's function checks (``--only lock,design,bench,coverage,mutants``) and
a synthesis of the fixed RTL, both made here.

==================================  ==================  ==================
Figure                              R07 capture         Fixed capture
==================================  ==================  ==================
Gap cases passed, ``frames``        0 of 28             28 of 28
Failures, ``frames``                448                 0
Wall time, ``frames``               0.9 s (old probe)   1.6 s
Bench runs passed                   15 of 15, gaps not  15 of 15
                                    judged
Line and branch coverage            94.2%, 90.1%        94.4%, 90.4%
Mutants caught                      30 of 30, 20 of 20  30 of 30, 20 of 20
Cells, synthesized                  64,836              64,480
Flops                               8,589               8,593
Worst setup slack, synthesis        -1.47 ns            -1.57 ns
constraints
==================================  ==================  ==================

The worst synthesis path lies in the observer engine in both syntheses and
does not touch the capture. Its slack moved by 0.10 ns with the changed
netlist. R07 closed timing in the layout from a synthesis at -1.47 ns, which
has not been shown for the new netlist. The drawn mutants include one in the capture
(``shifted_marker`` stuck at 1), which the ``phases`` run catches.

4 Not run
=========

No layout, equivalence check or gate-level simulation has been made from the
changed RTL, so R07 stays the layout of record and its figures belong to the
RTL of the freeze. The lane checker does not compare a lane between a
realign mark entering the FIFO and the lane's clear. The one repeated sample that lanes
may show there, and the exact number of DAC cycles at 0 after the clear, are
not judged. Whether cavity 0 misses after a gap of 2 depends on the clock
phases and is printed only.
