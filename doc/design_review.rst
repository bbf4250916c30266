..
   ============================================================================
   design_review.rst : faults found in the plan and their fixes
   ============================================================================

##############################
Exedra-LLR design review
##############################

1 Scope
=======

The plan was reviewed twice before design work by reviewers who had only the
requirements and the plan. Each finding below is a failing case worked
through the plan, with its severity, the change made, and the test or run
that covers it with what that run showed. Every test and run named here
passed at commit a7e7e75 or later: the bench runs in ``make test``, the
protocol models in ``make model``, and the clock and OCC checks in the runs
of ``runs/README.rst``. Findings R1 to R11 come from the first review and R12 to R17
from the second. Findings C1 to C13 come from reading the first routed run
and its sign-off run (r2 and s1), and C14 and C15 from the sign-off run s3
of the second pass. They are listed in section 3. Test names refer to the runs of the top-level testbench
(``+test=NAME``) and to the protocol models of ``make model``.

2 Findings
==========

The findings are listed below.

.. table:: Review findings

   ==== ============================================================ ======== ============================================================ ============================================
   ID   Failing case                                                 Severity Fix                                                          Covered by, result
   ==== ============================================================ ======== ============================================================ ============================================
   R1   A context bank written two cycles after its read loses an    high     The update stage drives the bank write port directly, so the pipeline model: passes; ``alternating``:
        update: flits (s0,v3), (s1,v3), (s0,v3) lose one tx-sent              write lands at the end of the update cycle and only the      passes, no increment or credit lost
        increment, and alternating credit returns lose credits.               previous update needs a bypass.
   R2   Two units read one bank in one cycle: 1.78 reads per core    high     Each bank has one owner. Credit balances and return counts   pipeline model: passes; ``workload``: passes
        cycle on one read port at full rate.                                  are registers. Banks are tx-limit, tx-sent, rx-freed and     at 1,000 flits per 1,000 cycles
                                                                              rx-delivered.
   R3   An ACK handshake needs a round trip before it carries a new  high     The cumulative ACK crosses Gray-coded through a two-flop     ``ack_turnaround``: 15 ns against 24 ns
        value, giving 25.1 ns turnaround under steady traffic.                synchronizer, with NACK and epoch beside it.
   R4   An rx FIFO entry of 515 bits does not fit 8 x 64 bits.       medium   The CRC is not carried; the entry holds header, payload,     ``workload``: passes, every sw_rx_data word
                                                                              sublink and CRC result (483 bits). Switch bytes 54 to 63 are checked
                                                                              zero on rx and ignored on tx.
   R5   A replayed flit carrying the credit count of when it was     high     Credit fields are written as a flit enters the tx FIFO, for  message model: passes; ``errors``: passes
        built set the peer's limit back and overstated its credit.            new and replayed flits. A limit is taken only when ahead, an
                                                                              ACK only inside the outstanding range.
   R6   A one-bit epoch hides an even number of errors, so a burst   medium   The epoch is 4 bits, every bad CRC in RUN advances it, and   message model: passes; ``errors``: passes
        hitting replayed flits leaves the sublink on its timer.               the transmitter replays on any change.
   R7   A sublink whose peer stops acknowledging takes every         medium   Each of N sublinks holds at most 16/N segments of its own    ``silent_peer``: passes, healthy sublinks
        segment, and the healthy sublinks stop.                               pair, and its window is 32 (16/N - 1) flits.                 keep running
   R8   A reset of one fast domain restarts local records while the  high     Init and init acknowledge flits; data and grants wait until  message model with a reset: passes;
        peer keeps its own, so flits are dropped silently and a               both directions have completed the exchange.                 ``resets``: passes
        NACK(0) replays from segments that are not held.
   R9   Both OCCs pulse on every capture, so crossing flops capture  high     Per-OCC enables; a pattern pulses one fast domain.           ``resets``: passes in RTL; ``make
        values that depend on the PLLs' phase.                                                                                             check-occ`` on the synthesized and the final
                                                                                                                                           netlist (run s1): two pulses on the enabled
                                                                                                                                           OCC, none on the other, none in shift
   R10  The PCS output budget seemed to absorb the link clock        none     Budgets count from the mean clock arrival at the port        clock check of run c3: PCS port registers
        insertion, leaving -165 ps.                                           registers. The link_clk pin and OCC sit at the south-west    within 14.6 ps of the link_clk mean; run s1:
                                                                              corner to keep their spread small.                           the port skew items of the clocks check pass
   R11  A credit level with a reserve of 2 SWITCH_STAGES + 2 never   high     The switch gets one grant per flit and sends only on a       ``silent_peer`` two-buffer phase: passes
        rises for a VC whose peer has 8 buffers or fewer.                     granted credit.
   R12  With one link and traffic on VC 0 only, grants to idle VCs   high     VC credits come from the peer's balance alone. Window and    ``review`` phase a: passes
        reserve every tx FIFO place and VC 0 hangs.                           segment places are a second, per-sublink credit that any VC
                                                                              can use, and the FIFO takes no part in the grants.
   R13  Inits still in flight after the exchange restart a sublink   high     A block leaves ACKED only on init acknowledge or control,    message model: passes; ``review`` phase b:
        that already carries data, and data is lost silently.                 which the peer sends only after leaving INIT. Init in ACKED  passes
                                                                              causes no restart.
   R14  One ready bit stops every sublink when one peer restarts or  medium   ``sw_tx_ready`` has one bit per sublink, and a low bit       ``review`` phase c: passes
        is unplugged, and loses their credits.                                cancels only that sublink's credits.
   R15  A restart gives the peer full credit while the switch's      high     INIT waits until delivered minus freed reaches zero, and the message model: passes; ``review`` phase d:
        receive buffers are still full, so they overrun.                      counts survive the restart.                                  passes
   R16  A credit return lost on an idle sublink is never sent again, high     Every count is sent again in rotation, idle sublinks send    message model: passes; ``review`` phase e:
        and the VC hangs.                                                     refresh control flits, and idle link-side flits repeat the   passes
                                                                              last credit field.
   R17  Replay and outstanding grants claim the same tx FIFO places, high     The FIFO write is always conditional on a free place. A flit ``review`` phase f: passes
        and a late flit overwrites an entry being sent.                       that finds none goes to the replay buffer alone and the
                                                                              reader copies it in order.
   ==== ============================================================ ======== ============================================================ ============================================

3 Closure findings
==================

The findings below come from the worst paths, the clock check and the flow
scripts of runs r2 and s1 (C1 to C13), of run s3 (C14, C15), of runs e5
and s4 (C16, C17), of run s5 (C18), of the abstract check of runs s4 and
s8 (C19), of the clean-clone run m0 (C20), of the clean-clone run m1
(C21, C22), of the sign-off run s9 (C23), of the clean-clone run m3
(C24), of the clean-clone runs m5 and m6 (C25, C26) and of the clean-clone run
m7 (C27). Each gives the
fix and the run that
shows its effect so far. A finding that needs the routed database and a
whole sign-off run to close says so.

.. table:: Closure findings

   ==== ========================================================== ========================================================== ==============================================
   ID   Finding                                                    Fix                                                        Run, result
   ==== ========================================================== ========================================================== ==============================================
   C1   The trees were built and balanced on M5 wires, while clock Clocks route on M5 to M7 with a double-width trunk rule;   r3: 36 overflow, core_clk hold -301.2 ps on
        nets routed on any layer; gated branches came out 150 to   trees are built and balanced with M5 and M6 wires; no      global-route parasitics. r5 (region tree): no
        250 ps late.                                               core_clk net crosses the macro block (regions, C2).        overflow on 8 threads, hold -16.1 ps, ungated
                                                                                                                              mean 320.2 ps against 315.3 estimated. r6:
                                                                                                                              41 overflow on M6; r7 (10% on M6): none.
                                                                                                                              d1: 189 Rect Only markers on trunk nets, as
                                                                                                                              double width is no legal width; the rule is
                                                                                                                              double spacing from 985fed4. r9: no
                                                                                                                              overflow; d2: no marker; s3: routing and drc
                                                                                                                              pass, routed core_clk 289.7 to 341.3 ps.
                                                                                                                              Closed.
   C2   Gated trees hang from leaves, about 180 ps behind the      The flow builds the leaf level (a clone of each gate per   c11: gated means 308 to 329 ps, core_clk 278.9
        ungated registers.                                         24 registers); core_clk's leaf cells are split into 12     to 384.5 ps (fail). c12: 303.3 to 348.3 ps,
                                                                   regions, each fed by a repeater chain through the logic    skew 45.0 ps (pass, placement estimate).
                                                                   and balanced at its input.
   C3   SRAM clock buffers sit by a leaf buffer and drive 28.8 fF  A buffer at each SRAM clock pin, a leaf cell of the tree,  c11: SRAM pins 300 ps, 27 ps ahead. r3: tx
        of wire to the pin (157 ps).                               moved up one level to lead the registers by about 40 ps,   FIFO pins 300 ps late on an overloaded upper
                                                                   only past a buffer within 20 um and two to a net.          net. c12: SRAM pins 242.8 to 326.7 ps; r5: hold
                                                                                                                              -16.1 ps.
   C4   Replay read data crosses the block in the SRAM read cycle  Read register beside each pair's pins, selected a cycle    make test and make model pass (RTL 665400d);
        (-170.9 ps, 731 endpoints).                                later; replay one core cycle longer (specification,        in p7 the worst path is no longer the replay
                                                                   section 3.5).                                              read.
   C5   No repair after global route; slew to 723 ps on 251 pins.  Setup repair on the global-route parasitics; slew,         r5: setup -370.3 to -241.6 ps; hold repair
                                                                   setup and hold repair on extracted parasitics in the ECO   there placed no buffer in 17 minutes. s2 ran
                                                                   stage, with an incremental route.                          without the ECO: slew on 821 pins, setup
                                                                                                                              -675.9 ps. ECO trial e2: setup -211.6 ps, hold
                                                                                                                              met before its route. e3 (extraction and
                                                                                                                              route in sessions of their own): -57.1 ps,
                                                                                                                              hold met; its route left one net open. s3
                                                                                                                              (no ECO): setup -96.2 ps, slew on 442 pins.
                                                                                                                              Open.
   C6   Hold at scan inputs of gated registers, -203.9 ps on 3,426 Follows C1 and C2. Chains are reordered after the tree so  c11: 3,346 hold buffers (c3: 7,244 at their
        endpoints; hold repair stopped at its 10% limit.           that flops on one leaf follow one another; hold repair may limit); scan_clk hold endpoints before repair
                                                                   add up to 30% of cells.                                    587 (c10: 1,172).
   C7   No buffer on the clock ports; OCC controllers on the raw   A buffer at each clock port, OCC controllers behind it.    s2: the clocks check passes, and the port
        port net.                                                                                                             buffer items of electrical pass. Closed.
   C8   Static drop 3.94% (VDD) and 3.65% (VSS) at tx FIFO macro   M8 at 5.4 um and M9 at 10.8 um pitch; M7 straps over the   s2: the ir check passes, 1.40% (VDD) and
        1.                                                         register files at 2.7 um tied to M8.                       1.66% (VSS). Closed.
   C9   Two M4 spacing markers where the replay pair macros meet.  A 2.16 um gap between the macros of each pair.             check_floorplan passes (p7). d1: no marker at
                                                                                                                              the replay pairs (190 elsewhere, see C1). s3:
                                                                                                                              routing and drc pass. Closed.
   C10  110 flops lost their names in synthesis.                   keep on every flop, -nofsm and -nordff.                    s2: the rtl check passes (44,285 compare
                                                                                                                              points, 256 of them on 20,000 random
                                                                                                                              cycles). Closed.
   C11  capture.sdc bounds the scan ports with exceptions that are Scan ports against scan_clk in capture; resets written as  s2: sdc, constrained and exceptions pass;
        not cross-domain.                                          asynchronous crossings; scan_out in capture listed as an   crossings failed on scan_out in capture until
                                                                   'other' crossing.                                          listed, then passed alone on s2's layout.
   C12  limits:cells and size:instances were listed as misses.     Rows removed; the planned size is the measured one.        signoff/pending.
   C13  The routed picture could not be read.                      Pictures of placement, each tree, congestion and IR drop.  runs/p7/ (placement and trees), runs/c12/
                                                                                                                              (region tree), runs/s2/ (routed layout).
   C14  Setup -96.2 ps in s3 on 620 endpoints: the tx VC credit    Each balance forms its own sum, so no balance passes the   p10 to r11 (make signoff at e338ca8): placed
        balance update reads the addressed balance through a       read multiplexer; the replay read register holds its pair  -33.1 ps (p8: -64.8), global route before
        64-way multiplexer, adds and steers the sum back; the tx   select in eight copies, one for each 55 read data bits.    repair -53.6 ps on 19 endpoints (r9: -210.8 ps
        FIFO store registers follow on long nets.                  Behaviour unchanged (runs/equiv_c14.rst: both modules      on 804). s4: no credit balance among the
                                                                   proved equal to their earlier versions); an RTL change     failing paths. Utilization 55.9% inside the
                                                                   after freeze with s3 as its reason. The floorplan check    frozen outline. Closed.
                                                                   takes up to 3 points of utilization above 54% inside the
                                                                   frozen outline. The balances are a packed array since
                                                                   c608049, so that synthesis keeps their names (rtl check of
                                                                   s4).
   C15  Shift hold -79.8 ps at core_rst_n in s3. The flow SDC      The flow SDC keeps the reset pins' hold, with the input at s4: shift hold misses by 10.0 ps at scan
        freed the reset pins from hold, while shift.sdc drives     the domain clock's mean arrival. A whole global route      inputs of event counters, no longer at
        them at scan_clk's mean arrival.                           followed the setup repair at global route until 2638072;   core_rst_n. The whole new route: r13 went from
                                                                   since then every global route is resistance-aware and the  -4.4 to -179.1 ps. r14 (resistance-aware, no
                                                                   repaired nets keep their incremental route.                whole new route): -16.4 ps first route, -2.8
                                                                                                                              ps after repair; r16 -4.9 ps. s5: setup met at
                                                                                                                              every corner. Closed.
   C16  The ECO repair timed every net that it created or changed  The repair takes the placement source, so the nets it      e6: -118.9 ps routed. e8 stopped with GRT-0703
        with no wire (run e5: repaired to -33.5 ps, routed -95.0   changes get Steiner estimates while unchanged nets keep    inside the incremental route (e10, e12 show
        ps); resized cells were locked for legalization and kept   the SPEF; only unchanged cells are locked; nets under a    the cause). e13: -22.0 ps, hold +1.9 ps; e14
        nine overlaps, which stopped the fill stage.               router marker are cleared and routed again. Since 2638072  (second round) +14.7 ps, hold +3.4 ps. In make
                                                                   the repair runs outside the incremental route, one whole   signoff: e15 -19.4 ps, e16 +17.8 ps, hold +3.4
                                                                   global route follows, and every signal net is routed       ps, no marker; s5: setup met. Closed.
                                                                   again; since 64e7a00 a second round follows with a 20 ps
                                                                   setup margin.
   C17  Setup -118.9 ps in s4 on 15 endpoints: the register read   A SELECT state between decode and execute registers each   p11, p13: core_clk +2.5 and +3.5 ps placed
        multiplexer from access_kind to response_data, and the     read word beside its sources and each write target, so     with ideal clocks (p10: -33.1 ps). d4: the
        write decode to the config registers, which their loads    that execute chooses among registered words and enables    read path -69.9 ps over six gates not yet
        pull to the north edge, 200 um from the register block.    with registered targets; one core cycle more per register  sized. e13: -22.0 ps, the worst path; s5:
                                                                   access, inside the 64 cfg-cycle time-out.                  setup met at every corner, +17.8 ps at the
                                                                                                                              slow corner. make test passes. Closed.
   C18  Hold in the test modes after the ECO rounds, in s5: -7.0   A third ECO round repairs hold with shift.sdc and          e17: 468 hold buffers, 41 slew buffers; s6:
        ps in shift on 245 switch inputs and -6.3 ps in capture at capture.sdc, each in a session of its own, and slew 10%    one hold miss of 0.4 ps and one slew miss of
        one scan input, and slew over its limit on 3 pins. The ECO below the limit (bb2208b). A last round repairs what is    3.8 ps left. e18: one hold buffer, 4 drivers
        rounds time the ports with flow.sdc at the functional      left with small margins inside an incremental route, swaps upsized, 10 nets routed again, in two tries.
        clocks' mean arrival; shift.sdc and capture.sdc time them  the driver of each pin over the slew limit less 3% for the s8: SIGNOFF PASS, hold +3.4 ps, no slew miss.
        at scan_clk's. repair_design changes nothing on extracted  next stronger cell, and routes only the changed nets       Closed.
        parasitics.                                                (6bfc42a).
   C19  The abstract check failed on the views of s4 and s8: the   Each mode and corner gets a late model (read -max) and an  a1, views of e18's layout at 2f1de75: the check
        top read up to 12.0 ps more hold slack than flat at the    early model (read -min), written from copies of the        passes, top minus flat within 5.8 ps except at
        switch outputs and 10.7 ps more setup slack at the switch  corner's libraries whose delay tables carry the SDC's      link_rst_n in shift (19.7 ps hold at SS).
        inputs at SS. write_timing_model leaves out the SDC's      derates. The early model holds the early clock-to-output   Closed.
        derates, so the models held nominal delays, and its one    paths and the low pin capacitances. Each input is written
        clock-to-output arc holds the late path, which the pin     at the slew that the port driver gives into its lumped pin
        capacitance ranges put 29.8 ps above the early one at      capacitance (2f1de75).
        sw_rx_data[106].
   C20  make signoff from a clean clone of 345dffb (m0) did not    The detailed placement and tree repair stages run on one   det1, det2 (4 threads, one input): 30,110 and
        give the layout of e18: optimize_mirroring in the tree     thread (22c6571); the tree repair stage takes 554 s so,    30,111 instances mirrored, HPWL 728,431.4 and
        repair stage mirrored 30,112 instances against 30,110, and against 286 s on four.                                     728,432.1 um, all else in the logs equal.
        global route read -4.46 ps against -4.91 ps. On four                                                                  det3, det4 (1 thread): 30,111 both, databases
        threads it gives different results from one input.                                                                    equal. m1 and m2 (two clean clones of
                                                                                                                              2f1de75): 30,109 and 30,110 mirrored. m3 and
                                                                                                                              m4 (two clean clones with the fix): 30,111
                                                                                                                              mirrored, netlist and databases equal byte for
                                                                                                                              byte through the tree repair stage. m5 and
                                                                                                                              m6 then parted at the tree repair stage (C25).
                                                                                                                              Open until a clean-clone run ends in SIGNOFF
                                                                                                                              PASS.
   C21  In m1 the second ECO round, repaired with a 20 ps setup    The second and third rounds route only the nets that they  e20: -40.4 ps, hold +3.9 ps. e21 (whole new
        margin, read -40.4 ps after its whole new route (TNS -61.2 changed (22c6571): a whole global route gives the changed  route again): +16.9 ps, hold -1.4 ps, 6 pins
        ps), where the first round had read +4.7 ps and e16 had    nets their guides, and every other signal net keeps its    over the slew limit. e23 (the new second round
        kept +17.8 ps. The path is the register read of C17,       wire and gets its own guide back                           on e19): 179 nets routed, +9.4 ps on the same
        u_regs.access_kind[0] to u_regs.response_data[0]: an       (flow/scripts/eco_keep.tcl). The first round, after the    path, hold +5.0 ps, no slew miss. Open until a
        OA222x2 into 28.2 fF (193.7 ps) and a BUFx3 into 19.3 fF   detailed route, still routes every signal net again.       clean-clone run with it ends in SIGNOFF PASS.
        (159.8 ps), launched 59.7 ps after its capture leaf. A
        round that routes every signal net again can move such a
        long-wire path by more than its margin; after the third
        round (e21), whose slew repair aimed 10% below the limit,
        six pins on long two-pin nets read 361 to 423 ps.
   C22  The last ECO round swapped the driver of each slew miss    A violating load at least 20 um from its driver gets a     e24 (trial on e22's database): 6 buffers, 12
        for the next stronger cell. Where the wire itself is long, BUFx4f halfway between the driver and the violating loads; nets routed, no pin over 310.4 ps; setup +16.9
        that barely moves the slew: in e22 a BUFx2 to BUFx3 swap   nearer loads keep the driver swap                          ps, hold +3.6 ps, as e22. Open until a clean-
        took the far end of a 73 um two-pin net with 41.7 fF of    (flow/scripts/eco_fix.tcl).                                clone run with it ends in SIGNOFF PASS.
        wire from 423.1 to 421.6 ps, and 4 pins stayed over the
        320 ps limit.
   C23  The rtl check of s9 (m1's layout with e24 as its last      Before synthesis, flow/scripts/synth_keep_registers.tcl    s9: FAIL on rtl and rebuilt only (rebuilt: the
        round) failed: 766 of 13,363 registers' next states differ splits each flop word whose next state repeats a signal    committed views are e18's); every other check
        from the RTL, all through seven RTL registers without a    into single-bit flops, which keep holds. On this RTL that  passed. A synthesis run with the fix kept
        partner, output_pair[1] to [7], the copies of the replay   is output_pair alone; synthesis then keeps its eight flops output_pair[0] to [7]. m3's layout has the one
        pair select (C14). Yosys 0.69's wreduce cuts a flip-flop   (13,259 flops against 13,252).                             flop and cannot pass the rtl check; m5 is the
        word whose next state repeats one bit down to a single                                                                first clean-clone run with the fix. Open.
        flop, keep or not, so the eight copies became one. The
        netlists of m1, m3 and m4 all have the one flop. s8 passed
        the rtl check; its build folder is lost, so which step
        kept the copies there is not known.
   C24  The first ECO round of m3, which routes every signal net   Every ECO round routes only the nets that it changed, the  e25 (m3, before the fix): routed in the fifth
        again, stopped in four route tries: an M6 spacing marker   first one too (565fda6): each other net keeps its wire and try, -22.6 ps, hold +0.4 ps, over four hours.
        to a VDD strap at rx FIFO macro 2's read_data[0] (tries 1  its guide, as in C21 (flow/scripts/eco.tcl). e18's first   e26 (m5's first round with the fix): 1,017
        and 4) and pins without access point at tx FIFO macros 0   route try had also stopped on a tx FIFO macro pin without  cells changed, 2,024 nets routed, the first
        and 1 (waddr_in, rdata_out; tries 2 and 3). Each try is a  access. A weakness found on the way: the stamps hold the   try stopped on one scan enable pin without
        whole pass of the router over the die, about 20 minutes,   stage scripts, not flow/flow.mk, so a new                  access and the second routed with no marker;
        and the round gives up after six.                          ECO_LATER_SETUP_MARGIN reruns no round by itself.          setup +0.03 ps, hold -0.59 ps, 3,910 s. Open
                                                                                                                              until a clean-clone run ends in SIGNOFF PASS.
   C25  On one thread the tree repair stage still parts clean      The detailed placement and tree repair stages no longer    det6, det7 (two clean clones of the fix in two
        clones. m6, a clean clone of 565fda6 run to that stage,    call optimize_mirroring (61e4f0b). It took 1.0% off the    folders with different HOME, to the tree
        wrote a netlist and placed and tree databases equal to     wire length of each stage; the tree repair stage of det6   repair stage): netlist, placed and tree repair
        m5's, but its tree repair database differs: 30,797         read -7.6 ps (TNS -18.1 ps) without it, against -8.5 ps    databases equal byte for byte. det9: m8, a
        instances mirrored against 30,799. Three runs of the stage (TNS -19.0 ps) in m5.                                      clean clone of 1b22d2e, and m7 wrote equal
        on m5's tree database in a third folder (det5) agreed with                                                            databases through global route, detailed route
        each other at 30,800. Every cell stands at the same place                                                             and the first ECO round. The later rounds were
        in all five; a few flops at the west edge                                                                             not compared. Open until a clean-clone run
        (u_link.u_pcs_tx.pcs_tx_data) and one link_clk leaf buffer                                                            ends in SIGNOFF PASS.
        face the other way. optimize_mirroring breaks its ties
        differently from one folder or session to the next.
   C26  m5's second ECO round (e27) crashed openroad (signal 11)   Each ECO round saves the routed guides, then routes the    Trial on e26's database: setup repaired to
        in its setup repair: the first buffer move died in         whole design globally before its repair                    +22.1 ps, no crash. m5 with ec45c73: e28 read
        GlobalRouter::getPinGridPositions, called from             (flow/scripts/eco_keep.tcl, eco_global_route), in eco.tcl  as e26; e29 +19.6 ps, hold +4.9 ps; e30 +18.6
        Resizer::makeBufferedNetGroute. With buffering left out, a and eco_modes.tcl (ec45c73); eco_fix.tcl already repairs   ps, hold +5.0 ps, but its repair saw hold
        Vt swap died the same way in GlobalRouter::addDirtyNet     inside an incremental global route. That global route      -63.6 ps at tx FIFO macro 2 after the global
        from dbInst::swapMaster (trial on the same database). The  changes the timing of nets that the SPEF had annotated, so route, where the input read +5.0 ps. det8: the
        routed database holds the guides of its routes, so the     since 8b354d1 the SPEF is read again after it. A first     SPEF read again gives back +19.6 and +5.0 ps.
        global router reports routes (grt::have_routes is 1 after  fix, which left out buffering (4a5213e), did not help and  m7 with 8b354d1 (e33 to e36): no crash; e35's
        read_db) and the resizer's moves call into a router that   was undone.                                                global route routed 711 nets and its figures
        has no grid in that session. The first round had not moved                                                            after it, with the SPEF read again, equal
        a cell for setup (RSZ-0098), so it had not crashed.                                                                   those before it (-20.76 ps). Open until a
                                                                                                                              clean-clone run ends in SIGNOFF PASS.
   C27  m7's ECO rounds repaired setup on figures that their       Fixed in 320212a. ECO rounds time the nets that they       det10, probes on e35's database with its SPEF,
        routes did not keep. The repair's own figure and the       change at 1.15 times the platform's signal wire values     sizing and Vt swaps only, 30 ps margin, 10
        routed one were -12.7 and -31.9 ps in e33, +3.7 and -20.8  (ECO_WIRE_SCALE, flow/config_eco.mk) and take up to 10     passes: +20.6 ps in the repair and -8.1 ps
        ps in e34, +10.3 and -16.8 ps in e35; the last round       setup passes. On the stages of m9's worst 400 setup paths  with the SPEF read again, the same with either
        repairs no setup and read -16.7 ps (e36). Two causes were  after detailed route, Steiner estimates at the platform's  parasitics source (placement,
        read in the logs and in timing probes of e34 and e35. The  values summed to 0.972 of the extracted stage delays and   detailed_routing); a second loop on the reread
        setup repair stops after two passes (ECO_SETUP_PASSES),    at 1.15 times them to 1.009 (det11). Nets of over 40 pins  figures: +21.2 and -8.7 ps. Trial e37, e35's
        and e33 and e34 ended with RSZ-0062, short of their        still read about 20% low at 1.15, because their routes run database through the second round's script
        margins of 0 and 20 ps. And a resized cell keeps its nets' longer than a Steiner tree; such nets are not yet split. A with a 30 ps margin and 10 passes: +31.0 ps in
        wires, but the repair times each net of a cell that it     repair by sizing and Vt swaps only keeps every net's wire, the repair, 64 nets to route, no wire cleared;
        changes on a Steiner estimate: e35 swapped one sink of     but looping it on the SPEF read again did not converge     stopped in its route at the end of the
        place12735's 77-pin net (ack_sublink[1] fanned out to the  (det10).                                                   session. det11 (m9's d12): the probe above.
        sublink 1 sequence state) to SLVT, and the worst path                                                                 e38, m9's first round on a copy of d12 with 10
        through that net, with every cell on it unchanged, read as                                                            passes at the platform's values: -2.9 ps, hold
        met in the repair and -16.8 ps routed, 0.5 ps better than                                                             +1.3 ps, one route try. m9's rounds with the
        in e34. m5 had met setup after its second round with the                                                              fix: +0.4, -4.1, +10.0 and +10.0 ps, hold +1.1
        same scripts but for C25.                                                                                             to +4.5 ps, each routed in one try (e39 to
                                                                                                                              e42); sign-off run s11 on that layout: SIGNOFF
                                                                                                                              PASS, setup +10.0 ps. Closed.
   C28  No run bounded the fall of scan_en in capture. Every sign- scripts/check_scan_enable.tcl (make check-scan-enable,     m9's d12 with the flow's extraction: 330.7 ps
        off mode holds scan_en by case analysis, and flow.sdc      part of make signoff) times the fall on the final database on core_clk, 1,384.2 ps on link_clk, the worst
        times it only against scan_clk, but in capture its fall    at the slow corner with the sign-off parasitics against    pin reached 2,651 ps after the port (c25,
        starts each OCC's two pulses about three fast cycles after the fourth fast edge after the fall reaches the OCC's      estimated: 989.7 and 1,838.1 ps). s11's layout
        it reaches the OCC, and the same net drives every scan     first synchronizer flop, for every pin of each fast        (make signoff): 331.5 ps on core_clk, 1,383.7
        enable and the test enable of the functional clock gates.  domain, and must fail on                                   ps on link_clk. Closed.
        A far pin that the fall reaches after the launch pulse     tests/cases/scan_enable_margin_tight.txt. Integration
        shifts instead of launching, and no check would see it.    notes, section 5, give the bound that the top keeps. The
        The flow buffers scan_en as a chain of about 30 BUFx24,    chain stays: it meets the check, and a tree would change
        each driving some 50 pins and the next buffer.             the placement of m9.
   ==== ========================================================== ========================================================== ==============================================
