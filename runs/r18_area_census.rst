R18 Area census of release 1.0
===============================

Release 1.0 starts at 66.1% utilization on the frozen outline, where the
specification's figure is 56%. This run measured where the standard-cell
area lies, by unit and by the kind of logic, so that each change to recover
area can start from a figure.

The RTL is that of release 1.0: ``git diff e5195b8 HEAD -- rtl`` is empty at
commit ``8e7e261``, and the constraints, the synthesis script and the flow
settings are unchanged too. ``make synth THREADS=2`` gave the release's
netlist again::

   [FLOW-040] 87237 cells, 14298 of them registers, area 1705037.3; the clock of 7.23 ns is met with 0.15 ns to spare

``make census`` then ran ``scripts/area_census.py`` (commit ``91e5136``) on
the synthesized netlist in 8 s and wrote ``synth/reports/area_census.rpt``.
The script reads every instance's pin-to-net map, takes cell areas from the
typical-corner Liberty, counts each flop also as the scan flop that the
layout swaps in, and sorts each cell into one class, in this order:

.. list-table::
   :header-rows: 1

   * - Class
     - How it is decided
   * - flops with an enable
     - the instance name holds ``$_DFFE_``
   * - gated flops
     - the clock pin traces back, through buffers and inverters, to the
       output of a ``slgcp`` or ``lgcp`` cell
   * - other flops
     - every other sequential cell
   * - enable feedback
     - reads a DFFE flop's Q (directly or through an inverter) and reaches
       that flop's D within two cell levels, with those inverters
   * - clock gates
     - ``slgcp`` and ``lgcp``
   * - buffers and inverters
     - ``buf``, ``inv`` and ``dlygate`` cells in no class above
   * - selection
     - ``a22oi``, ``a221oi``, ``mux2``, ``mux4``, and ``and``, ``nand``,
       ``or`` and ``nor`` cells whose inputs all come from selection cells
   * - arithmetic
     - ``xor2`` and ``xnor2``, and the cells that drive one or read one
       directly
   * - other logic
     - the rest

A flat netlist only estimates these classes, so the split of the logic
between selection, arithmetic and other logic should be read as a guide to
within a few percent. The flop classes and the enable feedback follow the
netlist's structure and names exactly.

Area by class
-------------

::

   class                                cells    area um2  as scan um2   share
   flops written with an enable          4699      230347       299149   18.8%
   flops behind an RTL clock gate        8714      426994       553900   34.7%
   other flops and latches                885       43379        56319    3.5%
   enable feedback                       9230       78947        78947    4.9%
   clock gates                            174        5367         5367    0.3%
   buffers and inverters                10991       73060        73060    4.6%
   selection                            11268      124011       124011    7.8%
   arithmetic                           22497      241284       241284   15.1%
   other logic                          18773      163356       163356   10.2%
   total                                87231     1386745      1595394  100.0%
   1340 of the enable flops are also behind an RTL clock gate, and count as enable flops

   core area 2895420 um2; cells as scan flops 1595394 um2 plus SRAMs 318292 um2
   starting utilization 66.1%
   cell area for 56%: 1303143 um2 as scan flops, so 292251 um2 (18.3%) to remove

Flops are 57.0% of the area after the scan swap, and 853,049 um2 of it is
in registers that are already gated or written with an enable. The enable
feedback costs 16.8 um2 a DFFE bit on average. About half of the DFFE bits
(2,278) hold through an ``a22oi_1`` and an ``inv_1`` in front of D. Synthesis
merged the others' hold into ``o21ai_1`` and ``nand2_1`` pairs with the data
logic.

The floorplan check reads cell sizes from the LEF, which differs from the
Liberty for ``sg13g2_a22oi_1`` (10.886 against 10.849 um2) and
``sg13g2_sdfrbpq_2`` (65.318 against 72.576 um2). On this netlist it gives
1,594,714 um2 as scan flops, 66.07% and 291,572 um2 to remove. Both core
figures are the ``CORE_AREA`` of the flow settings.

Area by unit
------------

Areas are in um2, with the flops as scan flops::

   unit                    cells  flops   enable    gated    plain     hold    gates  buffers   select    arith    other     total
   u_solver                22607   3696    62878   130056    42085    16825     1974    17262    38129    60229    44730    414168
   u_estimator             24254   2018    11413   111277     6042     3078      154    18558    35514    99297    55078    340410
   u_regenerator            9927   2490    47837   110243      191    12418      123     6153     9534    25273    15618    227390
   u_lane_row.g_lane[0]     4952    959    11685    49279        0     3099      771     5322     8443    10367     9587     98553
   u_lane_row.g_lane[1]     4929    959    11667    49279        0     3173      771     5380     8621    10502     8918     98311
   u_lane_row.g_lane[2]     4931    959    11721    49279        0     3192      771     5316     8744    10182     8956     98162
   u_lane_row.g_lane[3]     4512    959    11703    49279        0     3074      771     3752     8298    10364     9188     96430
   u_despreader             3348    752    47646        0      127    12069        0     2763     1795     5082     1539     71021
   u_input                  1304    374    21401        0     2350     5756        0     1138       33      241      613     31532
   u_chip_buffer            1001    262    16393        0      254     4191        0     1457      174        0      194     22663
   u_output                 1149    194    10796        0     1524     2947        0      807      261     2745     2036     21115
   u_sequencer              1118    184     9671        0     2032     2536        0      640     1068     1308     2774     20030
   (ten smaller units)                                                                                                       55609
   total                   87231  14298   299149   553900    56319    78947     5367    73060   124011   241284   163356   1595394

Of the estimator's 340,410 um2, its lag multipliers (``u_lags``) hold
286,297 um2: 98,050 of gated flops, 89,537 of arithmetic, 33,151 of
selection and 46,389 of other logic.

The largest registers, with the indices folded::

   register                                                          bits  scan um2  hold um2  classes
   u_solver.g_word[].word[]                                          2048    130056         0  gated 2048
   u_regenerator.g_chain[].word[][]                                  1536     97542         0  gated 1536
   u_lane_row.g_lane[].u_lane.g_pass[].g_position[].g_sum.value[]    1536     97542         0  gated 1536
   u_lane_row.g_lane[].u_lane.g_coef[].g_word.word[]                 1536     97542         0  gated 1536
   u_estimator.u_lags.chips[][]                                       960     61472         0  gated 960
   u_despreader.sum_q[]                                               240     15241      3893  enable 240
   u_despreader.sum_i[]                                               240     15241      3889  enable 240
   u_estimator.u_lags.sum_i[][]                                       288     18289         0  gated 288
   u_estimator.u_lags.sum_q[][]                                       288     18289         0  gated 288
   u_regenerator.rg_sub[]                                             160     10161      2504  enable+gated 160
   u_regenerator.window[][]                                           192     12193         0  gated 192
   u_input.code_state[]                                               144      9145      2346  enable 144

The word-level operators of the synthesis stage before mapping carry hashed
names, so they are counted for the whole block only::

   $mul signed 8x8 to 16                  48     3072  partial-product bits
   $mul signed 16x16 to 32                 8     2048  partial-product bits
   $mul signed 12x8 to 20                 16     1536  partial-product bits
   $mul signed 12x6 to 18                  8      576  partial-product bits
   $mul signed 24x11 to 32                 1      264  partial-product bits
   $mul signed 20x6 to 26                  1      120  partial-product bits
   $add                                  217     3136  result bits
   $sub                                   58     1171  result bits
   $mux                                  803    15191  data bits

Causes in the RTL
-----------------

.. list-table::
   :header-rows: 1

   * - Unit and class
     - um2
     - Cause
   * - solver, gated flops
     - 130,056
     - The iterate, 64 words of 32 bits (``g_word[k].word``), one clock
       gate a word.
   * - solver, enable and other flops, feedback
     - 121,788
     - The operands ``a``, ``b0``, ``b1`` and ``skew``, held by the
       ``case`` on ``kind[4]``; the eight 32-bit products ``p0_*`` and
       ``p1_*``; ``out0``, ``out1``, ``gain``, the four reciprocals
       ``recip`` (72 DFFE bits) and the three normalizers.
   * - solver, selection
     - 38,129
     - The 64-to-1 read of the iterate (``iterate[read_index]``, 32 bits),
       the operand ``case`` and the reciprocal row select.
   * - solver, arithmetic
     - 60,229
     - Two complex MACs of four signed 16 by 16 products each, and their
       33-bit three-operand sums and row-end sums.
   * - estimator, gated flops
     - 111,277
     - The lag window of fifteen 64-bit chips (``u_lags.chips``, 960
       bits), the 24 lag sums ``sum_i`` and ``sum_q`` (576 bits) and the
       tap registers ``tap`` (136 bits).
   * - estimator, arithmetic
     - 99,297
     - The twelve complex 8 by 8 products (48 signed 8 by 8 multipliers),
       whose real products are added in pairs into the 24-bit lag sums
       every product cycle.
   * - estimator, selection
     - 35,514
     - The reference delay, a 15-to-1 select of 16 bits for each of the
       four samples (``delayed``), the first-sweep operand selects, and the
       shift or accumulate choice on all 576 sum bits.
   * - regenerator, gated flops
     - 110,243
     - The channel file as two chains of 32 words of 24 bits
       (``g_chain[c].word``, 1,536 bits) and the code-sum window (192
       bits).
   * - regenerator, enable flops and feedback
     - 60,255
     - ``rg_sub`` (160 bits), ``amp_in`` (96), ``rg_add`` and ``add_next``
       (48 each), ``pr_i`` and ``pr_q``, ``back_gain``, the accumulators
       and the add-back registers, most of them behind the prep gate and
       held again by an enable.
   * - each lane, gated flops
     - 49,279
     - The coefficient slice, 16 words of 24 bits, and the partial sums of
       both passes at four positions, 48 bits each, each word behind its
       own gate.
   * - each lane, enable flops and feedback
     - about 14,800
     - The operand and product stages ``op_*``, ``m1_*`` and ``m2_*``
       (183 bits with enables), behind the pipe gate and held on a flush.
   * - each lane, selection and arithmetic
     - about 19,000
     - The 16-to-1 coefficient read (24 bits), the 8-to-1 read of the
       partial sum, one complex 12 by 8 product and two 24-bit adds.
   * - despreader, enable flops and feedback
     - 59,715
     - The code sums ``sum_i`` and ``sum_q``, 15 of 16 bits each (480
       bits), rotated when ``rotating`` is set and held otherwise.
   * - input, enable flops and feedback
     - 27,157
     - The scrambler code states ``code_state`` (144 bits) and the write
       words.

Not classified, and limits
--------------------------

Other logic (163,356 um2, 10.2%) is what the census could not place in a
class: control, comparators, address decoding, rounding and saturation, and
carry cells that lie more than one level from an ``xor2`` or ``xnor2``. The
arithmetic class counts the partial-product gates next to the XOR cells but
not every carry cell, and it leaves the inverters inside adders among the
buffers. Selection cells beside an XOR are counted as selection, since the
selection class is decided first. For 85 DFFE flops no feedback cell was
found within two levels, because their hold merged deeper into the data
logic, and 1,340 DFFE flops are also behind an RTL clock gate, where the
enable holds the register a second time.

The script was seen to fail on a bad input: on a copy of the netlist with
one ``sg13g2_a22oi_1`` renamed to a cell that the Liberty lacks, on a copy
with a damaged pin line, and on a missing netlist, Liberty or flow settings
file it exits 1 with the reason, for example::

   area_census: ERROR: cells missing from the Liberty: sg13g2_a22oi_9

No layout, equivalence or floorplan check was run, since nothing changed
that they read.
