Path classes of layout L4
=========================

The worst setup paths at SS and hold paths at FF of the released layout L4
(run S5, commit 8fa673b), ten to distinct endpoints in each of four
classes, as ``make report-paths`` gives them (``scripts/path_classes.tcl``,
run on the S5 build). The script loads the final DEF, the corner's
libraries, the sign-off's own extraction of that corner and the function
constraints with their derates (5% on cells and wires, 10% more on the
fakeram cells), so its worst setup slack (+16.9 ps) equals the sign-off's.
Every path that starts or ends at a macro rests on the fakeram's
typical-only view and is an estimate.

Columns: slack and data delay in ps, the data delay counted from the
launching pin (clock-to-output excluded) to the endpoint; wire and cell are
the shares of that delay in wire steps (into an input pin) and in cell arcs
(into an output pin); stages are cell arcs and buf the buffers among them
(``BUF`` and ``HB`` cells and the hold buffers of repair). Names are
shortened: ``ls.`` for ``u_local_store.``, ``fab.`` for ``u_fabric.``,
``desc.`` for ``u_descriptor_store.``, ``macro`` for the bank's
``u_slice.u_sram.u_macro``, ``reg.`` for ``u_register_front_end.``.

Setup at SS
-----------

SRAM-launched:

====  ========  =======  ====  ====  ======  ====  ==========================================================================================
rank  slack     data     wire  cell  stages  buf   start and end
====  ========  =======  ====  ====  ======  ====  ==========================================================================================
1     128.6     199.8    1%    99%   4       0     fab.desc.u_high.u_macro/rd_out[15] to fab.desc.u_loader.standby_zero_flags[0]/D
2     130.1     199.1    0%    100%  4       0     fab.desc.u_high.u_macro/rd_out[47] to fab.desc.u_loader.standby_zero_flags[2]/D
3     130.6     199.1    0%    100%  4       0     fab.desc.u_high.u_macro/rd_out[23] to fab.desc.u_loader.standby_zero_flags[1]/D
4     288.0     39.3     2%    98%   1       0     fab.desc.u_high.u_macro/rd_out[10] to fab.desc.u_loader.standby_descriptor[74]/D
5     288.5     37.6     2%    98%   1       0     fab.desc.u_high.u_macro/rd_out[29] to fab.desc.u_loader.standby_descriptor[93]/D
6     289.3     49.1     1%    99%   1       0     fab.desc.u_high.u_macro/rd_out[5] to fab.desc.u_loader.standby_descriptor[69]/D
7     289.3     50.1     3%    97%   1       0     fab.desc.u_high.u_macro/rd_out[17] to fab.desc.u_loader.standby_descriptor[81]/D
8     289.5     49.4     2%    98%   1       0     fab.desc.u_high.u_macro/rd_out[3] to fab.desc.u_loader.standby_descriptor[67]/D
9     289.6     49.0     2%    98%   1       0     fab.desc.u_high.u_macro/rd_out[31] to fab.desc.u_loader.standby_descriptor[95]/D
10    289.7     50.0     2%    98%   1       0     fab.desc.u_high.u_macro/rd_out[2] to fab.desc.u_loader.standby_descriptor[66]/D
====  ========  =======  ====  ====  ======  ====  ==========================================================================================

SRAM-captured:

====  ========  =======  ====  ====  ======  ====  ==========================================================================================
rank  slack     data     wire  cell  stages  buf   start and end
====  ========  =======  ====  ====  ======  ====  ==========================================================================================
1     24.5      550.3    16%   84%   11      4     ls.u_hub.launch_row[36]/QN to ls.g_bank[10].macro/addr_in[4]
2     28.4      560.9    11%   89%   11      6     ls.u_hub.launch_row[47]/QN to ls.g_bank[0].macro/addr_in[7]
3     29.2      464.1    13%   87%   7       4     ls.u_hub.launch_data[19]/QN to ls.g_bank[10].macro/wd_in[19]
4     29.6      529.2    9%    91%   11      8     ls.u_hub.launch_data[35]/QN to ls.g_bank[2].macro/wd_in[3]
5     33.4      556.6    11%   89%   11      6     ls.u_hub.launch_row[47]/QN to ls.g_bank[2].macro/addr_in[7]
6     34.9      540.5    18%   82%   10      3     ls.u_hub.launch_row[36]/QN to ls.g_bank[9].macro/addr_in[4]
7     35.0      523.9    10%   90%   9       6     ls.u_hub.launch_data[35]/QN to ls.g_bank[9].macro/wd_in[3]
8     39.8      526.4    6%    94%   8       4     ls.u_hub.launch_data[109]/QN to ls.g_bank[19].macro/wd_in[13]
9     41.7      532.8    15%   85%   11      4     ls.u_hub.launch_row[36]/QN to ls.g_bank[0].macro/addr_in[4]
10    42.0      487.2    9%    91%   8       3     ls.u_hub.g_bank[5].u_arbiter.grant_index[0]/QN to ls.g_bank[5].macro/addr_in[2]
====  ========  =======  ====  ====  ======  ====  ==========================================================================================

Hub to bank (hub registers to the registers and macros of the bank
slices). At SS these are the same ten paths as the SRAM-captured class:

====  ========  =======  ====  ====  ======  ====  ==========================================================================================
rank  slack     data     wire  cell  stages  buf   start and end
====  ========  =======  ====  ====  ======  ====  ==========================================================================================
1     24.5      550.3    16%   84%   11      4     ls.u_hub.launch_row[36]/QN to ls.g_bank[10].macro/addr_in[4]
2     28.4      560.9    11%   89%   11      6     ls.u_hub.launch_row[47]/QN to ls.g_bank[0].macro/addr_in[7]
3     29.2      464.1    13%   87%   7       4     ls.u_hub.launch_data[19]/QN to ls.g_bank[10].macro/wd_in[19]
4     29.6      529.2    9%    91%   11      8     ls.u_hub.launch_data[35]/QN to ls.g_bank[2].macro/wd_in[3]
5     33.4      556.6    11%   89%   11      6     ls.u_hub.launch_row[47]/QN to ls.g_bank[2].macro/addr_in[7]
6     34.9      540.5    18%   82%   10      3     ls.u_hub.launch_row[36]/QN to ls.g_bank[9].macro/addr_in[4]
7     35.0      523.9    10%   90%   9       6     ls.u_hub.launch_data[35]/QN to ls.g_bank[9].macro/wd_in[3]
8     39.8      526.4    6%    94%   8       4     ls.u_hub.launch_data[109]/QN to ls.g_bank[19].macro/wd_in[13]
9     41.7      532.8    15%   85%   11      4     ls.u_hub.launch_row[36]/QN to ls.g_bank[0].macro/addr_in[4]
10    42.0      487.2    9%    91%   8       3     ls.u_hub.g_bank[5].u_arbiter.grant_index[0]/QN to ls.g_bank[5].macro/addr_in[2]
====  ========  =======  ====  ====  ======  ====  ==========================================================================================

Port paths (from an input or to an output port):

====  ========  =======  ====  ====  ======  ====  ==========================================================================================
rank  slack     data     wire  cell  stages  buf   start and end
====  ========  =======  ====  ====  ======  ====  ==========================================================================================
1     16.9      225.5    1%    99%   6       6     link_w_rx_data[11] to fab.u_router.rx_data[107]/D
2     17.6      224.9    1%    99%   6       6     link_w_rx_data[8] to fab.u_router.rx_data[104]/D
3     18.6      231.0    1%    99%   8       8     link_s_rx_data[29] to fab.u_router.rx_data[93]/D
4     18.7      230.7    1%    99%   8       8     link_s_rx_data[4] to fab.u_router.rx_data[68]/D
5     19.3      227.7    2%    98%   8       8     link_w_rx_data[10] to fab.u_router.rx_data[106]/D
6     19.4      230.3    1%    99%   8       8     link_s_rx_data[12] to fab.u_router.rx_data[76]/D
7     19.4      223.8    1%    99%   6       6     link_w_rx_data[3] to fab.u_router.rx_data[99]/D
8     19.5      230.2    1%    99%   8       8     link_s_rx_data[30] to fab.u_router.rx_data[94]/D
9     19.5      224.8    2%    98%   8       8     link_w_rx_data[5] to fab.u_router.rx_data[101]/D
10    19.7      223.0    2%    98%   7       7     link_w_rx_data[30] to fab.u_router.rx_data[126]/D
====  ========  =======  ====  ====  ======  ====  ==========================================================================================

Hold at FF
----------

SRAM-launched:

====  ========  =======  ====  ====  ======  ====  ==========================================================================================
rank  slack     data     wire  cell  stages  buf   start and end
====  ========  =======  ====  ====  ======  ====  ==========================================================================================
1     176.9     0.0      0%    0%    0       0     ls.g_bank[5].macro/rd_out[1] to ls.g_bank[5].read_data[1]/D
2     177.0     0.1      100%  0%    0       0     ls.g_bank[5].macro/rd_out[0] to ls.g_bank[5].read_data[0]/D
3     177.1     0.0      0%    0%    0       0     ls.g_bank[5].macro/rd_out[2] to ls.g_bank[5].read_data[2]/D
4     177.1     0.0      0%    0%    0       0     ls.g_bank[5].macro/rd_out[3] to ls.g_bank[5].read_data[3]/D
5     177.4     0.1      100%  0%    0       0     ls.g_bank[5].macro/rd_out[6] to ls.g_bank[5].read_data[6]/D
6     177.5     0.1      100%  0%    0       0     ls.g_bank[5].macro/rd_out[4] to ls.g_bank[5].read_data[4]/D
7     177.6     0.1      100%  0%    0       0     ls.g_bank[5].macro/rd_out[5] to ls.g_bank[5].read_data[5]/D
8     177.7     0.1      100%  0%    0       0     ls.g_bank[5].macro/rd_out[7] to ls.g_bank[5].read_data[7]/D
9     177.9     0.1      100%  0%    0       0     ls.g_bank[5].macro/rd_out[8] to ls.g_bank[5].read_data[8]/D
10    178.0     0.0      0%    0%    0       0     ls.g_bank[5].macro/rd_out[28] to ls.g_bank[5].read_data[28]/D
====  ========  =======  ====  ====  ======  ====  ==========================================================================================

SRAM-captured:

====  ========  =======  ====  ====  ======  ====  ==========================================================================================
rank  slack     data     wire  cell  stages  buf   start and end
====  ========  =======  ====  ====  ======  ====  ==========================================================================================
1     18.6      67.6     2%    98%   4       3     fab.desc.command_data[37]/QN to fab.desc.u_low.u_macro/wd_in[37]
2     19.1      67.1     2%    98%   4       3     fab.desc.command_data[29]/QN to fab.desc.u_low.u_macro/wd_in[29]
3     21.1      79.0     3%    97%   6       5     fab.desc.command_data[90]/QN to fab.desc.u_high.u_macro/wd_in[26]
4     21.4      72.6     2%    98%   5       4     fab.desc.command_data[10]/QN to fab.desc.u_low.u_macro/wd_in[10]
5     21.5      72.0     1%    99%   5       4     fab.desc.command_data[72]/QN to fab.desc.u_high.u_macro/wd_in[8]
6     21.7      72.5     2%    98%   5       4     fab.desc.command_data[87]/QN to fab.desc.u_high.u_macro/wd_in[23]
7     21.8      72.1     1%    99%   5       4     fab.desc.command_data[97]/QN to fab.desc.u_high.u_macro/wd_in[33]
8     22.1      74.9     1%    99%   5       4     fab.desc.command_data[117]/QN to fab.desc.u_high.u_macro/wd_in[53]
9     22.1      71.9     1%    99%   5       4     fab.desc.command_data[81]/QN to fab.desc.u_high.u_macro/wd_in[17]
10    22.4      73.8     1%    99%   5       4     fab.desc.command_data[99]/QN to fab.desc.u_high.u_macro/wd_in[35]
====  ========  =======  ====  ====  ======  ====  ==========================================================================================

Hub to bank:

====  ========  =======  ====  ====  ======  ====  ==========================================================================================
rank  slack     data     wire  cell  stages  buf   start and end
====  ========  =======  ====  ====  ======  ====  ==========================================================================================
1     22.0      15.8     3%    97%   1       1     ls.u_hub.g_bank[29].u_arbiter.upper[4]/QN to ls.g_bank[6].read_data[0]/SI
2     22.5      69.0     23%   77%   2       0     ls.u_hub.launch_data[86]/QN to ls.g_bank[19].macro/wd_in[22]
3     22.9      79.1     15%   85%   3       0     ls.u_hub.g_bank[2].u_arbiter.grant_index[0]/QN to ls.g_bank[2].macro/wd_in[28]
4     23.6      79.8     13%   87%   3       0     ls.u_hub.g_bank[2].u_arbiter.grant_index[0]/QN to ls.g_bank[2].macro/wd_in[25]
5     23.8      74.6     11%   89%   3       0     ls.u_hub.g_bank[5].u_arbiter.grant_index[1]/QN to ls.g_bank[5].macro/wd_in[15]
6     24.0      16.2     2%    98%   1       1     ls.u_hub.g_bank[13].u_arbiter.grant_index[1]/QN to ls.g_bank[4].read_data[7]/SI
7     24.1      80.3     11%   89%   3       0     ls.u_hub.g_bank[2].u_arbiter.grant_index[0]/QN to ls.g_bank[2].macro/wd_in[17]
8     24.1      81.7     18%   82%   3       1     ls.u_hub.g_bank[15].u_arbiter.grant_index[1]/QN to ls.g_bank[15].macro/wd_in[3]
9     24.2      67.0     7%    93%   2       0     ls.u_hub.launch_data[93]/QN to ls.g_bank[26].macro/wd_in[29]
10    24.5      90.9     10%   90%   4       1     ls.u_hub.launch_row[50]/QN to ls.g_bank[26].macro/addr_in[2]
====  ========  =======  ====  ====  ======  ====  ==========================================================================================

Port paths:

====  ========  =======  ====  ====  ======  ====  ==========================================================================================
rank  slack     data     wire  cell  stages  buf   start and end
====  ========  =======  ====  ====  ======  ====  ==========================================================================================
1     11.1      69.3     2%    98%   6       6     link_s_rx_data[1] to fab.u_router.rx_data[65]/D
2     19.1      45.5     4%    96%   3       3     reg_req to reg.u_request_synchronizer.first_stage/D
3     21.8      57.3     2%    98%   4       4     link_e_rx_data[19] to fab.u_router.rx_data[51]/D
4     22.0      57.5     2%    98%   4       4     link_e_rx_data[18] to fab.u_router.rx_data[50]/D
5     22.1      57.1     2%    98%   4       4     link_e_rx_data[16] to fab.u_router.rx_data[48]/D
6     22.1      52.4     3%    97%   4       4     link_e_rx_data[5] to fab.u_router.rx_data[37]/D
7     22.2      57.7     2%    98%   4       4     link_e_rx_data[21] to fab.u_router.rx_data[53]/D
8     22.3      57.8     2%    98%   4       4     link_e_rx_data[8] to fab.u_router.rx_data[40]/D
9     22.4      56.9     2%    98%   4       4     link_e_rx_data[9] to fab.u_router.rx_data[41]/D
10    22.4      57.0     2%    98%   4       4     link_e_rx_data[20] to fab.u_router.rx_data[52]/D
====  ========  =======  ====  ====  ======  ====  ==========================================================================================

The wire share above counts only the steps into input pins, so the delay
that a long wire adds to its driving cell stands in the cell share. Timed
again with the wires of a path set to zero, the first SRAM-captured path at
SS loses 40% of its data delay rather than 16%, so for the paths that cross
the die the wire shares here are lower bounds. That second measure was
made with a working script that is not committed.

The worst hold path of the whole layout (+9.7 ps at FF in S5) lies outside
these classes: a load lane's head register in the hub to the return path's
``owner_sram`` register.

What bounds each class
----------------------

The port paths bound setup. Each link input runs through its port buffer
and up to seven hold buffers to the receive register: the input's minimum
delay of 0 ps stands against a capture clock that arrives about 190 ps
after the port at FF, so repair pads the path, and at SS the same buffers
take 223 to 231 ps of the 304 ps that the budget leaves. The wires carry
1% to 2% of the delay. The same structure gives the worst hold port path
(+11.1 ps at FF).

The hub-to-bank request paths come next (+24.5 ps): 7 to 11 stages from the
hub's launch registers across the notch strip or the upper strip to a
macro's address or write data pin, with three to eight buffers. Wires take 6%
to 18% of the delay here, the most of any class, because these paths cross
the die; the cells' share includes the delay that the long wires add to
their drivers.

SRAM-launched paths have the most margin: +128.6 ps at SS, on the
descriptor macro's read data to the loader's zero flags, and +176.9 ps of
hold at FF.

SRAM-captured hold paths (+18.6 ps at FF) are the descriptor store's write
data, which the hold buffers of repair meet with three to five buffers.

Margin of the SRAM view
-----------------------

From the worst paths of each class, with the typical-only view and its 10%
derate as the sign-off applies them:

- the SRAM clock-to-output may grow by 116.9 ps (the +128.6 ps of the
  SRAM-launched class, divided by the 1.10 derate) before setup fails at SS;
- the SRAM setup time may grow by 24.5 ps (the SRAM-captured class at SS);
- the SRAM hold time may grow by 18.6 ps (the SRAM-captured class at FF).

L3 against L4
-------------

The ten worst routed setup endpoints of L3 were also timed on the same
start and end points at placement (estimated wires, ideal clocks), where
they had +51 to +179 ps. Of the 948 ps that the ten lost in all, about
900 ps went to hold buffers (23 on these paths, 7 from the repair after the
tree and 16 from the repair on the global routes), partly won back by
sizing; wires added about 200 ps, mostly on the two read return paths of
bank 11 (routed length 1.00 to 1.20 times the Manhattan distance), and the
propagated clocks gave back about 90 ps. Detour and layer choice were
minor causes.

On L3 (run S4) the worst setup path was a hub-to-bank path, the grant of
bank 9's arbiter to the bank's address pin, at +1.3 ps, with six hold
buffers (243 ps of its 657 ps) of which three sat straight after the
launching flop. L4 keeps L3's placement and lets no hold repair spend the
setup margin of its stage (*route.rst*, section L4). The same class now
ends at +24.5 ps, and the port paths, whose hold buffers the input budget
requires, bound setup at +16.9 ps.

On L4 the link input paths still carry 5 to 7 hold buffers, 181 to 198 ps,
that repair added after placement, where their setup slack was about
+257 ps. Hold padding on setup-critical paths therefore still bounds setup;
the next candidates are hold buffers placed at the short branch's sink
rather than on a shared segment, and the clock spread at the port
registers. Not reported here: the TT corner, the shift mode, setup at FF and
hold at SS.
