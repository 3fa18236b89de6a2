Mutant draws on release 1.0 and DRC window draws on releases 1.1 and 1.2
=========================================================================

Sign-off draws 30 mutants over all modules, 20 more in control logic, and 36 of the die's 162 DRC
windows. The draw follows a seed, 0 unless ``--seed`` gives another, and releases 1.0 (run full-6)
1.1 (runs full-8 and full-10) and 1.2 (run full-12) were signed off on seed 0 alone. This record
gives further mutant draws on release 1.0 and the testbench changes that followed from them, and
further DRC window draws on the release 1.1 builds and on release 1.2, where every window was drawn.
Every run used 4 cores.

Mutants
-------

Seeds 2 and 3 were run on the release 1.0 checkout with::

   signoff run signoff/tge.toml --only lock,design,bench,mutants --seed N -j 4 --out OUT

and all three seeds again on a checkout with the changed testbench. A run takes 3 to 5 minutes.

=====  ====================  ====================  ====================  ====================
Seed   All, release 1.0      Control, release 1.0  All, new testbench    Control, new testbench
=====  ====================  ====================  ====================  ====================
0      30 of 30 (100%)       19 of 20 (95%)        30 of 30 (100%)       19 of 20 (95%)
2      29 of 30 (96.7%)      18 of 20 (90%)        29 of 30 (96.7%)      18 of 20 (90%)
3      28 of 30 (93.3%)      17 of 20 (85%)        29 of 30 (96.7%)      18 of 20 (90%)
=====  ====================  ====================  ====================  ====================

The bars are 85% of all and 70% of control. Seed 3 draws the same mutant twice in its control set
(91 and 109).

=====  ========  =======  ==========================  ====================================================  ==============================
Seed   Mutant    Draw     Place                       Change                                                Outcome
=====  ========  =======  ==========================  ====================================================  ==============================
0      101       control  rtl/tge_return.sv:60        reset term of a return data gate inverted             seen by the return port unit
                                                                                                            testbench
2      2         all      rtl/tge_clock_gate.sv:8     metadata gate of slot 9 clocked by the inverted       not observable
                                                      clock
2      98        control  rtl/tge_bank_queue.sv:59    reset term of the gate of entry 3 of bank queue 13    not observable
                                                      stuck at 0
2      100       control  rtl/tge_slots.sv:126        tag gate of slot 2 always enabled                     equivalent
3      18        all      rtl/tge_clock_mux.sv:11     ring clock mux passes clk_ring while ``scan_mode``    caught by ``+test=scan_capture``
                                                      is 1                                                  after the change
3      27        all      rtl/tge_clock_gate.sv:8     test enable of the tag gate of slot 20 stuck at 1     equivalent
3      91, 109   control  rtl/tge_scheduler.sv:120    pass count saturates at 14 in place of 15             equivalent
3      104       control  rtl/tge_ring_node.sv:57     data byte decoded at run positions 7 and 8 as well    caught by ``+test=ring`` after
                                                                                                            the change
=====  ========  =======  ==========================  ====================================================  ==============================

Testbench changes
~~~~~~~~~~~~~~~~~

Mutant 104 decodes a data byte past the seventh byte of a run. After a read taken by this node,
such bytes leave as read data, which is zero once the four data bytes have been shifted out. The
interface lets the node change only the hop count, the status and the read data, so every byte
past the seventh must pass unchanged. The testbench compared output bytes only for runs of exactly
seven bytes, and it sent no longer run that starts with a read of this node. It now checks every
byte past the seventh of a run one ``clk_ring`` cycle later, and the ring run sends a read of
``IDENT`` at hop 0 in a run of nine bytes. The mutant fails ``+test=ring +seed=8``::

   MISMATCH core cycle 6247 ring cycle 554 (5547.9 ns): ring byte 5a past the seventh of its run left as 00, valid 1

Mutant 18 holds the input of the ring clock mux's select inverter at 0, so the mux ORs
``clk_ring`` into the ring root in scan mode. The capture run held both functional clock pins low,
which hides any mux that lets them through. Both pins now toggle at the core period in that run.
``clk_ring`` is not left at its own 10 ns period there, because the OR of two 10 ns clocks still
has one rising edge per ``scan_clk`` cycle, at a time when the inputs have settled. The mutant fails
``+test=scan_capture +seed=10``::

   MISMATCH core cycle 111 ring cycle 111 (1115.9 ns): ring output started 0 cycles after its input, expected 1

The changed testbench passes every run on the RTL, and sign-off's gate-level simulation passes on
the synthesised and final netlists of release 1.0 (22 of 22 items). The capture run takes 0.47 s in
place of 0.05 s.

Survivors that the ports cannot show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutants 100 and 27 keep a slot's tag gate open in every cycle. The slot's registers then reload
their own values in idle cycles (the row flags, the complete flag, which always equals the AND of
the row flags, and the outstanding flags), so the state is the same on every edge. Mutants 91 and
109 saturate a bank's pass count at 14. The count is read only through ``count + 1 >= AGE_LIMIT``,
and both 15 and 16 meet every 4-bit limit, so the aged flag does not change. These four are
equivalent to the RTL, and no test can catch them.

Mutant 2 clocks the metadata register of slot 9 on the falling edge of ``clk_core``. Its inputs
come from registers on the rising edge, so it loads the same value half a cycle early. The
metadata is read when the slot's tile is complete, several cycles after the allocation, so no
port and no register that samples on a rising edge sees a difference. A zero-delay unit testbench
of ``tge_slots`` could show it only by sampling ``read_user`` in the middle of a cycle, which no
requirement asks for, so no test was added.

Mutant 98 stops entry 3 of bank queue 13 from loading during a core reset. The entry has no reset
value, and the reset term of its gate only loads whatever the push inputs carry during the reset.
An entry is read only while the queue counts it valid, and every valid entry has been written by a
push since the reset. The four-state reset simulation (``make reset-sim-rtl``, four seeds) passes
with 0 misses on a copy of the RTL in which entry 3 of all 16 queues skips the reset term, so it
does not see the mutant either. No test was added.

Mutant 101 of seed 0 is known from run full-6. Only the return port unit testbench sees it
(``make return-sim-mutant``).

DRC windows
-----------

The die is cut into 18 x 9 windows of 9.6 um, and each sign-off run draws 36 of them. Sign-off
judges only the rules that stock blocks do not break. The draw is not uniform: the windows over the
register files, along the east edge and in the empty corners come up rarely, and window 17,7 first
came up with seed 440. ``make drc-review`` (scripts/drc_review.sh) runs sign-off's DRC alone on the
current build for each seed of ``drc_seeds`` in the Makefile, outside ``make signoff``::

   signoff run signoff/tge.toml --only drc --seed N -j 4 --out build/signoff/drc_seed_N

and fails on any marker and on any window that none of the seeds drew. It names each drawn window
by the middle of the small shapes of its cut (the midpoint of their 5th and 95th percentiles,
scripts/drawn_windows.py).

Release 1.3, trial-16 and run full-13
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make drc-review`` ran the 26 seeds of ``drc_seeds`` in full on the final GDS and database of
trial-16, two draws at a time on 4 cores each (about 5 minutes a draw), while run full-13 was being
built; 11 of them ran first in a direct call of scripts/drc_review.sh on the same files and were
read again. Run full-13's database is trial-16's byte for byte and its GDS the same but for the
stream header dates (scripts/gds_same.py), so the draws stand for release 1.3. Every seed drew the
windows that it had drawn on release 1.2. The output is kept in
`drc_review_full_13.txt <drc_review_full_13.txt>`_.

=========================  =================================================================
Draws                      Result
=========================  =================================================================
seed 0 (the release run)   36 windows, 0 markers (51,949 in the 15 stock rules)
25 further seeds           36 windows each, 0 markers in every draw (48,626 to 53,893 markers
                           a draw in the stock rules, which are not judged)
windows drawn              162 of 162 at least once
=========================  =================================================================

Release 1.2, run full-12
~~~~~~~~~~~~~~~~~~~~~~~~

The seeds were chosen from their draws. Sign-off cuts all 36 windows of a draw before its deck
runs on the first, so ``make drc-screen`` (scripts/drc_screen.py) starts a seed, reads its window
files, stops the run and prints the windows; these stopped runs judge nothing. The screen read
seeds 46 to 445 on the GDS of run full-10 (`drc_screen_full_10.txt <drc_screen_full_10.txt>`_),
which with the full runs of seeds 0 to 45 below reached every window, the last being 17,7 with seed
440. A greedy cover of those draws gave the 26 seeds of ``drc_seeds``: 0, 1, 6, 17, 19, 36, 38, 43,
45, 78, 79, 87, 96, 120, 121, 133, 135, 197, 257, 259, 306, 334, 351, 354, 366 and 440.

``make drc-review`` then ran these 26 seeds in full on the final GDS and database of run full-11,
two draws at a time on 4 cores each, while run full-12 was being built. Run full-12's database is
full-11's byte for byte and its GDS the same but for the stream header dates
(scripts/gds_same.py), so the draws stand for release 1.2. Every seed drew on the new GDS exactly
the windows that it had drawn on full-10's. The output is kept in
`drc_review_full_12.txt <drc_review_full_12.txt>`_.

=========================  =================================================================
Draws                      Result
=========================  =================================================================
seed 0 (the release run)   36 windows, 0 markers (51,953 in the 15 stock rules)
25 further seeds           36 windows each, 0 markers in every draw (48,631 to 53,892 markers
                           a draw in the stock rules, which are not judged)
windows drawn              162 of 162 at least once
=========================  =================================================================

Release 1.1, run full-10
~~~~~~~~~~~~~~~~~~~~~~~~

Seeds 1 to 45 ran on the final GDS and database of run full-10, three draws at a time on 4 cores
each (about 6.5 minutes a draw). The output of both targets is kept in
`drc_review_full_10.txt <drc_review_full_10.txt>`_.

=========================  =================================================================
Draws                      Result
=========================  =================================================================
seed 0 (the release run)   36 windows, 0 markers (51,957 in the 15 stock rules)
seeds 1 to 45              36 windows each, 0 markers in every draw (48,633 to 54,206 markers
                           a draw in the stock rules, which are not judged)
windows drawn              145 of 162 at least once, seeds 0 to 45 together
windows never drawn        17: 0,0; 7,4; 7,5; 8,6; 11,4; 11,6; 14,0; 14,4; 15,0; 16,0; 16,1;
                           17,1; 17,2; 17,3; 17,6; 17,7; 17,8 (column, row from the south-west
                           corner)
``make drc-windows``       the 17 windows above: each PASS, 0 markers of judged rules; in their
                           squares only via and metal rules that mark in the reference draws
                           (mostly the AUX via rules over the power grid)
=========================  =================================================================

``make drc-review`` with seeds 1 to 45 therefore ended in ``FAIL windows never drawn`` on this
build, and the DRC of those 17 windows was shown only by the platform's deck through ``make
drc-windows``, which cut each window from the GDS as sign-off does and judged the rules that did
not mark in the passed draws. Window 11,1, which seed 0 drew, also passed it. That stand-in was
removed in release 1.2, where sign-off's own deck reached every window.

Run full-8
~~~~~~~~~~

On the GDS of run full-8, the first release 1.1 build, seeds 1 to 48 ran with the same result, 0
markers in every draw. Its first record named windows by the square with most small shapes, which
named window 7,6 over a register file as 6,6 on seeds 2 and 4, and gave 144 of 162 windows for
seeds 0 to 45; with the middle of the small shapes, seeds 0 to 48 drew 146 of them. Of the 17
windows that were undrawn when ``make drc-windows`` was written, it passed every one; on window
11,1 its markers in the square equalled sign-off's, and a 10 nm M5 sliver added to window 17,8
failed it (M5.W.1).
