Shift window of the partition
=============================

Flat timing of the release build missed hold in ``shift`` inside the
partitions by -42.8 / -66.0 / -81.4 ps at SS / TT / FF, from the packet FIFO's
``release_gray`` flops (core tree) into ``u_release_sync`` (receive tree), and
the top's sign-off missed hold in ``shift`` on 534 MAC inputs at TT
(-22.8 ps) and 610 at FF (-50.9 ps). This record covers the diagnosis, the
changes to the partition's shift hold repair, the top's tree and ECO stages,
and the rebuild that followed (build folder ``build/``, partition at 8
threads, top at 12 threads).

Cause
-----

A probe session on the routed release top (its final database and
extraction, shift constraints, one corner per session) measured each
partition's ``core_clk`` and ``rx_clk`` pins in shift and added the
partition's own mean insertion from its views stage::

  PROBE SS top mean 628.1
  PROBE SS port0 core pin 362.2 rx pin 370.8 | rx regs - top mean -68.7 core regs - top mean -30.4
  PROBE SS port3 core pin 349.0 rx pin 415.8 | rx regs - top mean -23.7 core regs - top mean -43.5
  PROBE FF top mean 368.8
  PROBE FF port0 core pin 214.9 rx pin 226.1 | rx regs - top mean -31.2 core regs - top mean -10.5
  PROBE FF port3 core pin 203.1 rx pin 285.1 | rx regs - top mean 27.9 core regs - top mean -22.2

Two effects add up.

- The tester clock reached the receive muxes by a trunk of its own from the
  ``scan_clk`` port, along the band and down beside each partition. Its
  buffers drive long wires, whose delay is the same at every corner with the
  kit's one RC set, while the core tree is mostly cells, which are 1.7 times
  faster at FF than at SS. Receive registers aimed 20 ps ahead of the top's
  register mean at SS therefore came 28 ps after it at FF on ``u_port3``,
  which is the MAC-input hold miss at FF.
- The ECO aimed the receive pins on the extracted tree and then routed every
  net again, which moved the east pins 24 to 31 ps later (``u_port2``:
  396 ps planned, 426.7 ps routed at SS).

A trial of the ECO that aimed the old trunk at SS and FF together (its log
on the release database)::

  u_port3/rx_clk at 392.2 ps in shift at SS: receive registers -9.1 ps from the register mean 589.9 ps
  u_port3/rx_clk at 264.3 ps in shift at FF: receive registers 34.7 ps from the register mean 341.3 ps
  BUFx4_ASAP7_75t_R delays the tester clock 31.3 ps at SS
  BUFx4_ASAP7_75t_R delays the tester clock 16.2 ps at FF

showed that no count of delay cells meets both corners: meeting a 40 ps lead
at FF needs 6 cells ahead of the core tree, which puts the receive registers
197 ps ahead of the mean at SS, beyond the partition's 120 ps window.

Fix
---

- The top's tree stage now taps the partition trunk for the test input of
  each receive mux, beside the branch to its partition
  (``flow/ctb_top/clock.tcl``). In ``scan_mode`` the core tree carries
  ``scan_clk``, so the mux still passes the tester clock, and in functional
  mode it selects its link's clock as before. The receive and core trees of
  a partition now share the trunk to the band and scale together.
- Both the tree stage and the ECO aim each receive pin at every loaded corner
  (``aim_receive_pins`` in ``flow/lib/clock_balance.tcl``): whole delay cells
  as far as every corner allows, so that the receive registers lead the top's
  register mean by at least 40 ps (``shift_receive_lead``).
- The partition repairs shift hold a third time with its receive pin 60 ps
  late, the MAC inputs left out, so that its crossings hold for a receive
  pin between 60 ps late and 120 ps early against the core pin::

    worst slack min -20.13
    [INFO RSZ-0046] Found 4 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.

Tree stage trials
-----------------

The tree stage prints each receive pin's offset at SS and FF on placement
parasitics, before any delay is added. Three runs of the stage:

- Tap as a trunk of three buffers from the branch down to the mux: the
  receive registers came 4 to 43 ps after the top's register mean at SS and
  19 to 46 ps after it at FF. A probe of that tree put 177 ps between the
  partition trunk and the mux input, 46 ps of it on the trunk's own wire,
  whose edge had slowed to 145 ps with the four taps on it. The run was
  stopped before detailed routing.
- One buffer beside the branch: the tree builder's wire repair stopped on
  the kept mux at the end of the long tap wire (RSZ-3006), so the receive
  muxes are now free while the builder runs and kept again after it.
- One buffer beside the branch, the wire repaired by the builder::

    u_port0/rx_clk at 286.2 ps in shift at SS: receive registers -17.4 ps from the register mean 492.1 ps
    u_port2/rx_clk at 338.7 ps in shift at SS: receive registers 35.1 ps from the register mean 492.1 ps
    u_port0/rx_clk at 178.1 ps in shift at FF: receive registers -0.4 ps from the register mean 290.1 ps
    u_port2/rx_clk at 208.0 ps in shift at FF: receive registers 29.6 ps from the register mean 290.1 ps

  No pin came 40 ps ahead of the mean at any corner, so no delay was added.
  A probe of the saved tree (shift constraints, no derates, placement
  parasitics) put the partitions' core registers 7 to 10 ps after the mean
  and the receive registers -26 to +29 ps from the core registers at SS and
  -10 to +21 ps at FF, inside the partition's window of -120 to +60 ps, where
  the release build reached +82 ps at FF. The inner partitions (``u_port1``
  and ``u_port2``) come 30 ps later than the outer ones: their muxes stand
  35 um east of the branch, in the gap beside the partition, and their taps
  cross under the partition.

The lead of 40 ps on the mean, which the MAC inputs need for hold in shift at
TT and FF, is therefore not reached on the inner partitions; a tap earlier on
the trunk runs further, and the tap wire already takes most of the time.

Routed top, first ECO
---------------------

The routed top was extracted and the ECO aimed the receive pins again::

  u_port0/rx_clk at 255.5 ps in shift at SS: receive registers -49.4 ps from the register mean 493.4 ps
  u_port1/rx_clk at 302.6 ps in shift at SS: receive registers -2.4 ps from the register mean 493.4 ps
  u_port0/rx_clk at 157.3 ps in shift at FF: receive registers -23.5 ps from the register mean 292.4 ps
  u_port1/rx_clk at 197.5 ps in shift at FF: receive registers 16.7 ps from the register mean 292.4 ps

so no pin took a delay. This first ECO also buffered 85 partition inputs
whose edges were slower than 60 ps beside their pins, for the timing views,
and repaired hold with a 12 ps margin (971 buffers). Its sign-off
(``signoff run signoff/ctb_top.toml --record``) gave SIGNOFF OPEN, 27 checks
passing, drc and lvs among them, and three new misses:

- setup at SS -124.1 ps on 231 endpoints, ``xe_tready`` into the read
  sequencer through two HB4xp67 hold buffers of the ECO (176 and 190 ps on
  the routed wires; the ECO had timed their new nets with no wire);
- 25 pins over the slew limit at SS, worst 1.305 ns at the input of the
  buffer put beside ``u_port3/scan_in[0]``: the ``scan_in`` nets into the
  partitions carried edges of 1.18 ns into the view pins, which hold no slew
  limit, so no check saw them before the buffer stood there;
- hold in shift at SS -33.3 ps on one top scan path in the lane merge.

Flat timing of that build (``make check-flat-timing``) no longer lists the
crossings inside the partitions among the shift-hold misses: the worst shift
holds are top scan paths (-33.3 / -32.7 / -50.5 ps at SS / TT / FF), and the
MAC inputs in shift read -8.9 / -27.1 / -40.3 ps (release build: -41.0 ps at
FF, and -81.4 ps inside the partitions).

The input buffers and the wider margin were taken out of the ECO, and the ECO
was run again on the same routed database.

Result
------

The second ECO repaired hold with the tree stage's 10 ps margin (506
buffers) and slew on 8 nets (6 buffers), and routed every net again to 0
violations. Its sign-off (``signoff run signoff/ctb_top.toml --record``) gave
SIGNOFF FAIL with 26 checks passing, drc and lvs among them: ``slack`` failed
on an output-setup miss that was not listed and on the pending row of shift
hold at SS, which no longer failed, and ``clocks`` on two chain-start latch
clock pins at 61.8 ps at TT against 60 ps, which the latches' move onto the
partition pin nets brought. The figures of that build and its own checks:

- shift inside the partitions: flat timing lists no partition crossing among
  its shift-hold misses, where the release build read -81.4 ps at FF from
  ``release_gray`` into ``u_release_sync``;
- MAC inputs in shift: sign-off -22.3 ps at TT on 231 and -38.3 ps at FF on
  551 (release build: -22.8 ps on 534 and -50.9 ps on 610), all on
  ``u_port1`` and ``u_port2``, whose receive registers the extracted top puts
  9 to 17 ps after its register mean at FF; flat timing -19.2 / -32.5 ps at
  TT / FF (release build -17.2 / -41.0 ps);
- the chain-start latch path, -39.1 ps at SS on the release build, is gone;
- setup at SS -122.7 ps on 19 endpoints: the same two hold buffers on
  ``xe_tready`` came back, so the ECO's hold repair, which times SS and FF in
  one session, sees a hold miss there that sign-off does not;
- output setup at SS -8.5 ps on 11 ``xe_tdata`` outputs, and hold -22.3 ps
  at TT and -38.3 ps at FF on about 20 top paths in the lane merge, after
  the ECO routed every net again;
- slew: 4 pins over at SS, worst 0.393 ns (release build 8, worst 0.369 ns);
- hold-fixing area 3.94% at the top; idle power ratio 14.5% for the chip
  (3.569 / 24.570 mW); scan shift, floorplan and SLVT share pass.

Third ECO, not kept
-------------------

A third ECO on the same routed database left ``xe_tready`` out of its hold
repair and put a BUFx4 beside each chain-start latch's clock pin (504 hold
buffers, 8 latch buffers). Its sign-off gave SIGNOFF FAIL: the latch clock
pins met the 60 ps clock slew (the ``clocks`` item failed only on its pending
row, which no longer failed), the 11 ``xe_tdata`` outputs met setup, and
setup at SS read -70.8 ps on 101 endpoints in the lane merge
(``port_active`` into the lane data); but ``xe_tready`` then missed hold in
shift at SS by 5.8 ps, and 13 pins exceeded the slew limit (worst 0.486 ns,
the same nets as before). Flat timing gave func hold +5.5 / +4.6 / -4.9 ps at
SS / TT / FF and shift hold -11.9 / -29.0 / -40.5 ps. The misses moved
between paths from one full reroute to the next rather than falling, so the
scripts of the second ECO are the ones kept, and the figures of this record
and of the README are the second ECO's. The latch clock buffer and a hold
repair of ``xe_tready`` that keeps its setup are for the next build.

Open
----

- The MAC inputs of the inner partitions in shift. A receive mux stands
  south of its partition, beside its port, and the tap wire down to it takes
  about as long as the branch and delay to the partition's core pin, so no
  tap can lead the core tree by the 40 ps that the MAC inputs need at FF.
  Sign-off keeps the hold check on a clocked port, so a shift-mode exception
  on the MAC inputs is not open either.
- ``xe_tready``: the ECO's hold repair should leave it out, or time its new
  nets on routed estimates before it keeps a buffer.
- The partition's views give input pins no slew limit, so the ``scan_in``
  nets reach the partitions with edges of 1.18 ns that no check reports. A
  slew limit on the view's inputs would let every repair stage of the top
  buffer them, and would keep the view's scalar input checks valid.
