Trial top grid and the M7 straps
================================

The trial top is the placed top of R4, with the placed partition's abstract and
M7 straps of 0.544 um every 10.8 um for each net. Its static drop was measured
before routing, because ``signoff run signoff/cfe_top.toml --only ir`` cannot
run on a placed top: it stopped with ``files.odb: there is no file
build/cfe_top/results/6_final.odb``, and its power check needs the final
netlist and the workload as well.

The drop was therefore computed with OpenROAD's ``analyze_power_grid`` in the
way sign-off feeds a net. ``flow/top/ir_trial.tcl`` sets the kit's sheet and
cut resistances that sign-off uses, turns the M7 supply pins into plain wires,
and makes the bump points of ``scripts/bump_sources.py`` the only sources.
Each point becomes a pin box across its strap, 4 um tall. The power is an
estimate at the typical corner (TT, 0.70 V), from ``report_power`` with a
switching activity of 0.2 on every net: 34.5 mW for each partition (its
SRAMs included) and 17.8 mW for the top's own cells, spread over them by
area. The command for one grid was:

.. code-block:: text

   IR_ODB=trial_3_place.odb IR_OUT=base IR_POINTS=trial_points.txt \
   IR_TOP_MW=17.8 IR_PARTITION_MW=34.5 \
   openroad -no_init -exit flow/top/ir_trial.tcl

Other strap pitches were built on the same placement by the same script with
``IR_REGRID`` and ``TOP_M7_PITCH``, and their points were generated again from
each new grid.

Result
------

The drop analysis at the top conducts through the partitions' M6 pins. The
solver turns each partition's M6 supply pins into resistors, and draws the
block's current at the midpoint of each pin strap, which is the instance's
centre line. Inside ``u_partition_1`` 440 horizontal M6 segments carried
current, up to 1.5 mA each, towards that centre line.

The M7 straps run north to south only, so the current from a bump reaches an
M7 strap that is not under a footprint only along those 0.288 um M6 pins.
The partition pitch (231.12 um) is not a multiple of the bump pitch, so the
centres of columns 1 and 3 lie 10 to 20 um from the nearest footprint of
each net, and those four instances are the worst. Fed over the whole length
of every M7 strap instead of at the bumps, the same grid drops only 0.33%,
so nearly all of the drop comes from spreading out from the footprints.

Drop of each instance in % of 0.70 V at the estimated peak power:

============================ ==== ==== ==== ==== ==== ==== ==== ==== =====
M7 straps (width, pitch)     Rail 0    1    2    3    4    5    6    7
============================ ==== ==== ==== ==== ==== ==== ==== ==== =====
0.544 um, 10.8 um (trial)    VDD  1.33 4.27 2.02 3.99 1.22 3.94 1.82 3.67
\                            VSS  2.36 4.36 1.69 3.75 2.19 4.02 1.53 3.43
0.544 um, 5.4 um             VDD  1.15 3.29 1.03 3.35 1.07 3.12 0.96 3.15
\                            VSS  1.89 3.43 1.22 3.28 1.74 3.23 1.12 3.03
0.544 um, 2.7 um             VDD  0.98 2.64 0.69 2.78 0.92 2.54 0.65 2.67
\                            VSS  1.50 2.80 0.73 2.75 1.38 2.67 0.66 2.57
0.544 um, 5.4 um, whole      VDD  0.32 0.24 0.33 0.32 0.32 0.24 0.33 0.32
straps fed                   VSS  0.24 0.32 0.24 0.33 0.24 0.32 0.24 0.33
============================ ==== ==== ==== ==== ==== ==== ==== ==== =====

The top's share is 1.6% at peak power. Halving the pitch twice took the worst
instance from 4.36% to 2.80%, and the M7 width is already the largest in the
kit's width table. The top now uses 0.544 um straps every 2.7 um
(``TOP_M7_PITCH``), which leaves about 1.07 um of M7 between a VSS strap and
the next VDD strap. Even so, the estimate stays about 1.2 points over the top's share, so the
M7 count alone cannot meet the budget with this bump map. A horizontal layer
above M7 at the top is not allowed by the locked ``top_supply_layer``, so the
remedy lies in the plan (the bump map, or wider M6 pins in the partition)
and is open.

Not run
-------

Sign-off's own ``ir`` check was not run on a routed top with a measured
workload, so every figure above rests on the estimated power. The partition's
own drop is not included here, and ``scripts/ir_per_instance.py`` adds it
once the partition's sign-off report exists.
