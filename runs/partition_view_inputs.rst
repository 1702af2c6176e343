Partition view inputs
=====================

The partition's Liberty views are written by ``write_timing_model``. They
hold one setup and one hold figure for each data input, taken with a BUFx4
driving the pin, and no slew limit on the inputs. The top's repair stages
and sign-off therefore never judged the edges that the top delivers at the
partition pins, and the view timing check of the shift-window build found
input setup up to 161.2 ps optimistic at SS on inputs driven with slow
edges.

Edges at the view pins
----------------------

The routed top of the clean sign-off build was timed at SS with the
partition's SS view, its own extracted parasitics and the functional
constraints (an OpenSTA session on the build's files, not part of
``make signoff``). Of the 1,344 data inputs of the four partitions::

    over 40 ps: 139
    over 60 ps: 95
    over 80 ps: 66
    over 100 ps: 48
    over 200 ps: 24
    over 320 ps: 12
    slew 1466.2 u_port3/scan_in[0]
    slew 1217.2 u_port2/scan_in[0]
    slew 1153.0 u_port2/scan_in[1]
    slew 1031.7 u_port3/scan_in[1]
    slew 735.6 u_port1/scan_in[0]
    slew 519.7 u_port3/pkt_verdict[1]
    slew 434.8 u_port3/scan_mode
    slew 414.6 u_port3/pkt_verdict[0]

Twelve inputs lay over the 320 ps limit that holds for every data pin of
the top, and the design-wide limit of the constraints was not applied to
the pins of the view. The shift mode gave the same figures.

Trial
-----

The views stage wrote each view through a procedure that added
``max_transition : 80`` to every data input group and left the two clock
pins to the clock limits (commit c2a1943). With the limit in a copy of the
SS view, the same session reported each of the 66 inputs over 80 ps as a
slew violation (``report_check_types -max_slew``), so the top's repair
stages and its sign-off saw them. The limit of 80 ps keeps the edges near
the BUFx4 edge that the view's figures assume.

Since every stage of the top reads the views, the top was rebuilt from its
floorplan on the limited views, with the ECO of release 1.1, in a checkout
of its own at 12 threads beside the release 1.1 build. The placement stage
found 791 slew violations where the clean sign-off build found 743, and
inserted 1,852 buffers on 787 nets (1,793 on 747 before). Sign-off of the
result::

    FAIL  electrical   12 of 14 items passed, 256 s
            fail pending/slew/*: nothing fails under the pending row ctb_top:electrical:slew/*: remove the row
    OPEN  slack        38 of 42 items passed, 261 s
            fail setup/func/SS: -0.052452 ns (at least 0), u_frame_tracker.capture_frame[2]$_DFF_P_/QN to u_frame_tracker.recent_next$_DFF_P_/D; 223 of 22405 endpoints miss, by 2.93 ns in all

Every view input met its 80 ps limit, and no data pin of the top was over
its own. But the top's tree came out worse. Flat timing (func, SS) gave::

    flat timing func SS: top       8743 registers  440.9 to  605.9 ps (mean  499.6)
    flat timing func SS: over  core_clk 30287 registers  insertion mean 510.3 max 605.9 ps (at most 595)
    flat timing func SS: over  core_clk 30287 registers  skew 165.0 ps (at most 100)

against 454.0 to 559.0 ps and 105.0 ps on release 1.1. The setup miss is
the same skew: ``capture_frame[2]`` hangs behind a capture gate copy on the
east register tree, 191 ps after the capture register on the register tree.
Nothing in the tree stage's scripts changed. Most likely the placement that the new buffers
moved gave the tree builder a different start (reasoned, not traced), which shows how little
margin the top's tree has. The run was stopped after these figures, before
its own checks ended, and the limit was backed out of release 1.1. It
returns with the rework of the top's tree, and until then the partition
inputs keep the slow edges listed above (review row F19).
