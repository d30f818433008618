Continuous integration
======================

``make ci`` starts a second make on the entries listed in ``mk/ci.mk``, with
five jobs (``CI_JOBS``) and the output of each target kept together
(``--output-sync=target``). Every recipe line except the content hashes is
followed in the log by its target and wall time, such as
``time: build/cts/6_cts.odb 186.23 s``. The longest entries are listed first,
so that they take a free job slot before the short checks. The flow stages
keep their fixed thread counts (four, and eight for detailed routing), so the
layout of a CI run is the signed-off one.

Runs
----

Both runs started from a clean clone with an empty environment and home
folder (``env -i HOME=... PATH=... TERM=dumb bash .ci/run``). C1 ran the
entries one after the other, as ``make ci`` did before. C2 ran the clone of
commit ff98b54 with the new CI files on top (``mk/ci.mk``, the ``ci`` and
``bench`` rules of the Makefile, the latency prerequisite in
``mk/checks.mk`` and ``.ci/run``), before they were committed.

=====  =========  ==============  ===========  =========  ==========================
run    commit     entries         wall time    CPU time   result
=====  =========  ==============  ===========  =========  ==========================
C1     c7e737a    one at a time   38 min 17 s  122 min    every entry passed
C2     ff98b54    five jobs       23 min 26 s  129 min    every entry passed
C3     fa981e9    five jobs       32 min 15 s  156 min    every entry passed
C4     a27ac33    five jobs       34 min 14 s  158 min    every entry passed
C5     b0e6b65    five jobs       15 min 56 s  91 min     every entry passed
C6     e4cf033    five jobs       12 min 26 s  76 min     every entry passed
C7     64ff3e3    five jobs       14 min 21 s  91 min     every entry passed
C8     4ffee92    five jobs       14 min 15 s  92 min     failed: equiv-layout-broken
C9     47c480b    five jobs       13 min 32 s  87 min     every entry passed
=====  =========  ==============  ===========  =========  ==========================

The old ``.ci/run`` had no value for ``FLOW_HOME`` and ``PYTHON_EXE`` in an
empty environment, so C1 was given the machine's values. A dry run
(``make -n``) without them showed the library copy of synthesis looking in
``/platforms/asap7``, so that CI would have failed at synthesis. ``.ci/run``
now takes the machine's locations when they are unset and stops with a
message when the platform or the Python is missing (seen with
``FLOW_HOME=/nonexistent`` and with ``PYTHON_EXE=/nonexistent/python``). C2
was started without them.

The commits between c7e737a and ff98b54 change documents, the header lines
of the hand-off views, the views check and the sign-off's fault entries,
and none of the flow stages. The synthesized netlist, the placed DEF, the
final DEF and the final netlist of C1 and C2 are byte-identical to each other
and to those of sign-off run S4, and the layout checks report the same
setup slack (+1.3 ps) and hold slack (+6.4 ps) in both.

C3 and C4 built layout L4, whose repair adds about 560 hold buffers to
L3's, from clean clones with an empty environment, while the machine also
ran four sign-off DRC draws (C3) or a timing report (C4), so their times
are upper figures for an otherwise idle machine.

Entries side by side
--------------------

Times are wall seconds of each entry, from the line stamps of C1 and the
``time:`` lines of C2, with the minutes from the start of C2 at which the
entry ran.

===============================  ======  ======  ===============
entry                            C1 (s)  C2 (s)  C2 (min)
===============================  ======  ======  ===============
lock, design, bench, coverage    78      103     0.0 to 1.7
mutants                          324     497     0.0 to 8.3
synthesis                        15      19      0.0 to 0.3
placement, five stages           43      84      0.3 to 1.7
placed timing, floorplan check   48      95      1.7 to 2.6
and its broken case
``signoff run --early``          319     453     1.7 to 9.3
clock tree                       96      186     1.7 to 4.8
global route                     76      133     4.8 to 7.1
detailed route                   84      100     7.1 to 8.7
route repair                     40      42      8.7 to 9.4
finish                           30      24      9.4 to 9.8
GDS                              18      21      9.8 to 10.2
abstract view                    39      53      9.8 to 10.7
timing views SS, TT, FF          58      28      9.8 to 10.3
views check, broken cases        47      47      10.7 to 11.4
clock report, broken case        31      43      4.8, 10.2 to 10.8
layout checks                    819     788     10.3 to 23.4
proof of the final netlist       41      44      10.3 to 11.1
proof's broken case              16      18      10.4 to 10.7
own checks, broken cases         75      119     0.0 to 10.5
===============================  ======  ======  ===============

In C1 the three timing views ran one after the other (19 s each), and in
C2 side by side with the abstract. The own checks that need only the RTL or
the placed layout (reset check, latency cases, utilization) ran in the first
four minutes of C2, and the scan checks after the finish stage.

Critical path
-------------

The run waits on one chain: synthesis, the five placement stages, clock
tree, global and detailed routing, route repair, finish and GDS (10.2
minutes in C2, 6.7 minutes of stage time in C1), and then the sign-off's
layout checks (13.1 minutes). Within the layout checks the routing check,
which goes over the die tile by tile, and the macro check end last (782 s
and 783 s in C2), after slack and electrical (698 s). Every other entry
ended before the layout checks were half done: mutants at 8.3 minutes, the
early run at 9.3 and the checks after routing by 11.4. The chain therefore
bounds the run at about 20 minutes on C1's stage times, and more jobs would
not shorten it.

make gives the job slots in the order of its list as far as it can, but not
strictly. When the GDS was written, its slot went to the clock report, and
the layout checks started 7 s later, when a timing view ended.

Load
----

The machine was shared with other work during both runs. The busy threads
are the CPU time of the run's processes, sampled every 5 s.

=====  ==================  ==================  ==========================  ==================
run    load average        other work          CI busy threads             cores all busy
       (1 min, start/end)  (mean busy cores)   (mean, peak, 99th pct.)
=====  ==================  ==================  ==========================  ==================
C1     8.3 / 8.9           6.0                 2.8, 7.3                    0.5 of 38 min
C2     4.2 / 5.3           6.1                 4.8, 9.8, 8.1               7.3 of 23 min
=====  ==================  ==================  ==========================  ==================

During C2 all 15 cores were busy for 7.3 minutes, 6.9 of them in the first
ten minutes, while the other work kept 8.5 cores busy on average. The clock
tree and global route then took 186 s and 133 s against 96 s and 76 s in C1.
During the layout checks the other work kept about four cores busy in both
runs, and the checks took about as long (788 s against 819 s).

Order fixes
-----------

Two targets depended on the order of the old list. The latency check read
the bench group's report with no prerequisite, so it relied on ``bench``
running before it. The report (``build/signoff/bench/report.json``) is now
the target of the bench rule, redone on every call, and ``check-latency``
names it. As a result ``make check-own`` alone now runs the bench group
first.

The proof of the final netlist ran in a second make (``equiv-final``), which
rehashes every stage and writes the proof's netlist
(``build/equiv_layout/job/fmb.v``). The broken case then ran in the first
make, where the layout database defaulted to the placed one, so it rewrote
that netlist from placement and spoiled a gate of the placed netlist. Run
side by side, both makes would have written the netlist and the stage hashes
at the same time. CI now runs ``equiv-layout`` and ``equiv-layout-broken`` in
its one make with the final database, and the broken case spoils a gate of
the final netlist (``AND2x6`` to ``OR2x6``, NOT-EQUIVALENT, exit 1).
``make equiv-final`` is unchanged.

The other entries name the files that they read and write folders of their
own (the sign-off runs by ``--out``, the broken cases under
``build/checks/broken``, each timing view its own constraints and log). The
checks after routing were also run with five jobs on the build of C1, and
passed. The bench and mutant groups run while synthesis writes its netlist,
which the sign-off reads when present only to choose the threshold flavours
of its cell models. Both groups gave the same results in C2 as in C1.

C5 is the commit of release 1.1 (layout L5), run as C3 and C4 on a machine
whose tools ran the layout stages several times faster. It shared the
machine with the release run S6 throughout. Its synthesis ran on four
threads against S6's eight, and its routed layout gave the same cell area,
wire length and slacks as S6 (setup +23.8 ps, hold +9.8 ps). Its longest
entries were the layout checks (540 s), mutants (310 s) and the early check
(293 s).

C6 and C7 are of release 1.2 at 666 ps, C7 of its release commit. Two
earlier runs of the 1.2 flow failed and were stopped: the port buffer fault
case could not move a load onto a kept port net, which the database refuses
(the case now takes the mark off first), and the equivalence netlist could
not remove the scan output ports while their nets were kept (it now
releases them). C6 shared the machine with a record run of the sign-off.
Both routed the layout of L6b (setup +19.4 ps, hold +7.0 ps, 718.1 mm of
wire) on four threads. C7's longest entries were the layout checks
(569 s), mutants (307 s) and the early check (244 s).

C8 and C9 are of release 1.3 (layout L7b, with spares and decoupling
cells). C8 ran with ``HOME`` unset and C9 with an empty environment
(``env -i PATH=... TERM=dumb``). In C8 the fault case of the layout proof
turned the first ``AND2`` of the netlist into an ``OR2``, as before; on
L7b's netlist that gate fed a control path, the proof of the broken netlist
ended without an answer (exit 2) instead of a mismatch, and the case failed
as it must on anything but a mismatch. Make then started no further entry.
The case now changes the first ``AND2`` that drives a flop's data input
(commit ``47c480b``), which the proof finds not equivalent in 13 s. C9 of
that commit passed every entry, the spare check and its broken case among
them. Its longest entries were the layout checks (523 s), mutants (301 s)
and the early check (233 s).

Not checked
-----------

- Each run was made once, so the time of C2 rests on the other work of the
  machine at the time. On C1's stage times the chain alone takes about 20
  minutes.
- C1 and C2 are of different commits, which change no flow stage.
- The busy threads are 5 s averages, so a shorter burst, such as detailed
  routing on eight threads, is not seen at its height.
- CI sets no time limit of its own.

C10 and C11: the ECO of release 1.3.1
-------------------------------------

C10 (commit ``24b85ba``) stopped after four minutes: the changed netlist
of the ECO read the base database before the flow had built it (``eco: no
base layout build/final/fmb.odb``), because the base was not a
prerequisite. Commit ``a74ad26`` makes the base a prerequisite of the changed
netlist and of the stage. C11 of that commit, ``.ci/run`` on a clean
checkout with an empty environment, passed every entry in 12 min 14 s
(104 CPU-min): the base rebuilt equal to release 1.3 by its digest, the
ECO, its bench and mutants, its proof, its own checks and spare check, and
the mask comparison (12 of 47 layers, all metal or via) with its broken
case.

C12, ``.ci/run`` on a clean checkout of ``14db5f7``, the commit of release
1.3.1, with an empty environment (``env -i HOME=... PATH=... TERM=dumb``)
and nothing else running, passed every entry in 14 min 33 s (123 CPU-min):
the base and the ECO built, the digest check and its broken case, the
ECO's bench, mutants, proof, own checks and spare check's broken case, and
the mask comparison with its broken case. Its longest entries were the
layout checks (552 s), the mutants of the tree (279 s) and of the patched
copy (277 s) and the early check (232 s). The landing of ``69d68f7``, with
the same design and flow, passed CI in 12 min 21 s.

C13 to C15: N50 of release 1.4
------------------------------

Release 1.4 adds to ``make ci`` the digest check of release 1.3.1 and its
broken cases, N50's flow through GDS, its early check on the placed DEF,
the proof of its final netlist, its own checks with their broken cases and
the sign-off's placement, macros, grid, routing, slack and electrical
checks on its routed layout, which wait for the block's so that the two
never share the memory. N50 has no bench, coverage or mutant run of its
own, since its sources are the patched copy's. Each run below was
``.ci/run`` on a clean clone with an empty environment.

C13 (commit ``62eb3d0``) stopped after 9 min 9 s: N50's own checks and
their broken cases ran in two makes side by side, and both wrote the same
cell models (``mv: cannot stat .../cells_L.v.part``). Commit ``2582bfa``
runs them in one make. C14 of that commit stopped after 9 min 55 s on the
broken scan case, which could not tie a flop's scan enable low on N50
(``ODB-0372``, the enable net is untouchable there); commit ``ffbba1a``
clears the mark in the case. C15 of commit ``4c2216d``, which adds N50's
layout checks, passed every entry in 25 min 2 s (174 CPU-min) while N50's
whole sign-off and reset power ran beside it. Its longest entries were
N50's layout checks (541 s) after the block's (523 s), N50's flow (317 s),
the mutants of the tree (300 s) and of the patched copy (294 s), and the
early checks of the block (218 s) and of N50 (204 s).

C16: the release-1.4 commit
---------------------------

C16 is the continuous integration run of the release-1.4 commit
``37b6f1f`` (``.ci/run`` on a clean checkout with an empty environment),
which passed every entry in 26 min 36 s (1,596 s), within the aim of
30 minutes and against 14 min 33 s for release 1.3.1 (C12). Its per-entry
times and CPU time were not kept.

C17 and C18: hints for the layout proofs
----------------------------------------

C17, the run of commit ``0fa82bd`` (run records and documents after the
release-1.4 commit), stopped after 36 min 33 s. The proof of the block's
final netlist ended without an answer (exit 2, after 141 s) while the other
entries loaded the machine:

::

   diagnosis: no trace: runs made paired registers differ, but no port showed it; 7112 registers of the golden stayed unknown
   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; [...]

The final DEF of a rebuild of that commit has the digest of the base
(``eco/base.sha256``), and the same proof had passed in C16. Rerun on that
netlist with 28 busy processes beside it on 15 cores, the job passed five
times in six (114 s to 139 s) and ended the same way once (231 s). The
proof of the ECO's netlist, run beside one other proof, also ended without
an answer (138 s). Commit ``1c3140a`` gives every layout proof the stages of
the synthesis that made its netlist as hints, which guide the search and
change nothing in the claim, and commit ``98ec269`` takes the patched copy's
stages for the proofs of the ECO and of N50, whose reference is the patched
RTL. Under the same load the block's proof then passed 8 times in 8 (54 s to
75 s), and the proofs of the ECO and of N50 passed in about 35 s
(``tools/README.rst`` gives the details).

C18, ``.ci/run`` on a clean clone of ``98ec269`` with an empty environment
and nothing else running, passed every entry in 45 min 3 s (332 CPU-min).
The three proofs took 28 s to 29 s each, and the broken case of the block's
proof still ended not equivalent (exit 1). Every long entry took close to
twice its time in C15 on the same work, so the run is over the aim of 30
minutes:

===============================  ======  ======
entry                            C15     C18
===============================  ======  ======
block's layout checks            523 s   945 s
N50's layout checks              541 s   852 s
N50's flow through GDS           317 s   628 s
mutants of the tree              300 s   606 s
mutants of the patched copy      294 s   560 s
block's early check              218 s   389 s
N50's early check                204 s   423 s
===============================  ======  ======

The two layout checks ran one after the other (1,797 s of the 2,703 s),
so that they would never share the memory. Run side by side on the same
databases with nothing else, they took 965 s (block) and 913 s (N50), at
most 7.4 GB resident in any one process and 22.6 GB in use on the
machine at the peak, of 47 GB. Commit ``7364e19`` lets N50's layout
checks start as soon as N50 is built.

C19, ``.ci/run`` on a clean clone of ``13ac7f7`` with an empty environment
and nothing else running, passed every entry in 28 min 53 s (306 CPU-min),
within the aim of 30 minutes. The two layout checks ran side by side and
took 796 s (block) and 809 s (N50). The proofs of the block, the ECO and
N50 took 18 s, 43 s and 21 s, and the broken case of the block's proof
ended not equivalent (exit 1). The other long entries were N50's flow
(689 s), the mutants of the tree (612 s) and of the patched copy (606 s),
and the early checks of the block (433 s) and of N50 (356 s).

C20, ``.ci/run`` on a clean clone of ``ab47ae2`` (release 1.4.1, with the
sign-off record of S17 and S18) with an empty environment and nothing else
running, passed every entry in 16 min 37 s (169 CPU-min). The ECO, its
bench and mutants, the digests and the mask comparison have left CI, so it
builds one synthesis, the block and N50. The longest entries were the
layout checks of N50 (569 s) and of the block (542 s), side by side,
N50's flow through GDS (387 s), the mutants (304 s) and the early checks
of the block (263 s) and of N50 (252 s). The machine of that day ran the
same work faster than that of C19, so the two runs' times are not a
comparison of the builds.
