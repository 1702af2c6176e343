Release 1.4 build
=================

Release 1.3 (record Release 1.3 build) left two own items open: the
partition's latest ``core_clk`` register, 283.8 ps at SS against its 275 ps
share, and the hand-off views, whose hold figures read up to 40.2 ps
optimistic at SS against flat timing. Release 1.4 changes the flow, not the
RTL or the bench:

- the partition's tree stage splits every wide trunk net between clones of
  its buffer, before and after it balances the leaves (record Partition
  trunk split);
- the views are written without driving cells and with port delays counted
  from the clock ports, each input's setup and hold are measured with the
  block's derates at 10 and 80 ps edges, and an early view per corner holds
  the shortest clock-to-output paths, which the top's stages read for
  minimum delays in place of the ECO's 0.85 early derate (record Partition
  view checks);
- the ECO repairs slew at both levels with ``scan_mode`` freed, since the
  repair passes over nets held by case analysis.

Build
-----

The partition's tree stage was run again on the placed database of release
1.3, whose earlier stages have the same inputs, and routed, repaired and
written through ``make`` at 8 threads. The top was built from synthesis by
``make -j2 signoff SIGNOFF_ARGS=--record`` at 7 threads in a clean checkout,
with that partition copied into its build folder, where make found every
partition stage up to date.

The first sign-off of that partition failed its ``electrical`` item on the
``scan_mode`` net (328.9 ps against 320 ps at SS), which the ECO's slew
repair now covers. The partition's ECO and views were run again with it
while the top was routing, and the result was copied into the build folder
before the top's finish stage, so the top's ECO, final files and sign-off
used the final partition. The top's placement, tree and routing had read
the partition's views from before that repair, which differ from the final
ones in 24 check tables: by up to 18.7 ps on ``cfg_channel_group[4]``, up to
1.3 ps on ``cfg_channel_group[3]`` and at most 0.21 ps elsewhere. The
flow's stamps follow the views' content, so a ``make signoff`` in a clean
checkout of this commit places the top again on the final views. That
rebuild was not run in this session.
