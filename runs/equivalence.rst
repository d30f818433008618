Equivalence of the layout netlist
=================================

The placed layout P3 (RTL ``2858e5b``, 20 engines) is equivalent to its RTL in functional mode. Placement changes
the synthesized netlist in several ways: scan flops replace the plain ones, sixteen chains are stitched, ``scan_en``
gets a buffer tree, and repair adds buffers and resizes cells. ``make equiv-layout`` writes the netlist of the
placed database and proves it against a word-level reference of the RTL, with ``scan_en`` and ``test_mode`` held at
0 and the ``scan_out`` ports left out of both designs. Registers are matched by function, not one to one, and the 35
macros are compared at their pins. ``tools/README.rst`` (section Equivalence) gives the rule and its settings.

Results
-------

Every proof ran on four threads. The times are the checker's own wall time.

====================================== ========== ========= ====================== ========= ==========
Netlist                                RTL        Instances Result                 Wall (s)  Peak (MB)
====================================== ========== ========= ====================== ========= ==========
P3 placed                              2858e5b    61,298    equivalent             45 to 52  620 to 684
P3 placed, one gate changed            2858e5b    61,298    not equivalent, exit 1 20        581
P3 after clock tree and global route   2858e5b    66,517    equivalent             54        638
routed layout A                        2858e5b    66,407    not equivalent, exit 1 168       866
routed layout A                        a537ce8    66,407    equivalent             59        578
routed layout B                        2858e5b    67,640    not equivalent, exit 1 167       848
routed layout B                        a537ce8    67,640    equivalent             61        655
====================================== ========== ========= ====================== ========= ==========

The instance counts leave out the taps (8,074 in P3) and the fillers. Placed, P3 holds 13,753 scan flops, 14 plain
flops in the reset chains, 134 clock gates, 3,618 buffers and 5 tie cells, and after the clock tree and global
route 8,800 buffers.

================================= ========
Compared points                   Count
================================= ========
output bits                       353
macro pins                        1,561
register inputs                   402
total                             2,316
register bits (RTL, netlist)      13,922 and 13,901
================================= ========

The whole target took 54 s from an empty build folder, of which about 3 s went to copying the libraries, writing
the reference and writing the netlist. A second call with the same layout writes the netlist again, finds it
unchanged and skips the proof (0.9 s).

Bad input
---------

``make equiv-layout-broken`` changes one gate of the proved copy and must end with exit code 1::

   equiv case: _056777_ changed from AND2x2_ASAP7_75t_R to OR2x2_ASAP7_75t_R

The proof found the difference in 20 s, first at a bank address pin
(``u_local_store.g_bank[0].u_slice.u_sram.u_macro.addr_in[3]``). The same broken netlist given as
``EQUIV_LAYOUT`` made ``make equiv-layout`` fail and left no ``passed`` file, and the next call on the placed
database proved it again.

Routed layouts
--------------

The database after global routing is the last one of P3 that existed, because its detailed routing stopped at pin
access. It proves equivalent, so the clock tree and the repairs up to that stage keep the function.

The two routed layouts that reached the end of the flow (A and B) were both placed from a netlist synthesized
before the five RTL fixes of ``2858e5b``. Against the current RTL both differ first at ``core_ld0_ready`` in the fourth
frame, and ``core_ld0_ready`` is one of the core readies that those fixes move to an earlier reset stage. Against
the RTL of ``a537ce8`` both are equivalent, so routing and the repair after it kept the function of that placement.
For the proof of A against ``a537ce8`` the rule read the netlist written from A with the platform LEFs, and every
other run in the table read a database, so both kinds of ``EQUIV_LAYOUT`` have been run. A routed P3 was then
still needed for a proof of the final layout against the current RTL. The final netlist of L2 was later proved
equal to the RTL by this rule (see the sign-off record), and in runs S3 and S4 the sign-off proved the final
netlist of L3 equal to the synthesized netlist and to the RTL (checks equiv and rtl).

Release 1.3: spares and revision ties
-------------------------------------

Layout L7a was the first to hold the spare clusters, whose gate outputs are
open and whose inputs are tied low, and the revision tie cells, eight of
which drive nothing. ``make equiv-layout`` on its final database proved the
netlist equal to the RTL of the fourth freeze (commit ``b03795a``): the
spare flops sit on the scan chains only, and the spare gates and open ties
reach no compared output, so the proof accepts them with the registers free
and ``scan_en`` and ``test_mode`` at 0. On the same layout the sign-off's
LVS, structure, routing and placement checks passed with nothing listed for
the spares (``runs/runs.rst``).

Side runs
---------

With ``test_mode`` left free, P3 was also equivalent (44 s), so the constant on ``test_mode`` is not needed by this
netlist. With the taps left in the netlist, the proof passed but dropped 8,074 instances that have no function.
The rule therefore removes taps, fillers and decap cells by name and stops at any other cell that would be dropped.

Not checked
-----------

- The shift path (``scan_en`` at 1), the test enable of the clock gates and the test reset bypass (``test_mode`` at
  1). The scan shift simulation of ``make check-scan`` covers the chains.
- The ``scan_out`` ports, which neither design holds in the proof.
- Glitches on clocks and resets, and clock crossings, because the glitch rule is off for the two clocks.
- The inside of the macros, and the power and ground connections, which the written netlist does not hold.
- Cells whose name matches a tap, filler or decap pattern are removed unseen.
- A detailed-routed layout of the current RTL, which did not exist yet. The later proofs of L2 and L3 are
  named under Routed layouts.
