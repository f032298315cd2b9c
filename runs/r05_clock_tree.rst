======================================
R07, R08 Clock trees of the partitions
======================================

1. Runs
=======

``make LEVEL=<level> cts`` at seven threads on the placed databases of R05 and
R06, with the flow of commit f13b379 and the repair session split off as
``flow/cts_repair.tcl``. R07 is the slice and R08 the fabric. Three earlier
attempts on the slice, with the same placement, decided the stage's form.

2. What the tools reported
==========================

The first attempt built the tree over the gates as synthesis left them, one
gate for each register bank::

  Clock clk
   426.80 source latency u_ingress.tail[0]/CLK ^
  -118.12 target latency u_ingress.g_slot[3].u_gate.u_icg/CLK ^
   343.68 setup skew
  WNS ss -375.7  TNS -11417.2  WHS ff -77.2

The worst paths all ended on gate enables, for example ``fwd_valid`` into
``u_forward.g_slot[3].u_gate.u_icg/ENA``.

With the gates copied out to the leaves, the same run read WNS -147.1 ps, but
hold repair then added 5,877 buffers (8.9% of cell area), most of them on
shift paths between flops of different leaves. With the chains stitched again
by clock leaf (R07 and R08)::

  level                  ioc_slice        level                  ioc_fabric
  wns_setup_ss               -155.7 ps    wns_setup_ss                -12.5 ps
  tns_setup_ss              -9784.9 ps    tns_setup_ss                -54.2 ps
  whs_hold_ff                  10.2 ps    whs_hold_ff                   8.6 ps
  utilization                  56.5 %     utilization                  58.6 %
  cells                       36441       cells                       64049
  clock_buffers                1253       clock_buffers                3389
  hold_buffers                 1507       hold_buffers                 5121
  hold_buffer_area             2.44 %     hold_buffer_area             4.17 %
  slvt_share                    9.7 %     slvt_share                    1.8 %

In the fabric, the same restitching took hold buffers from 19,619 (14.3% of
cell area, over the 10% allowed) to 5,121.

3. Diagnosis
============

The tree builder treats each clock gate as a sink with the insertion delay of
the subtree below it, so a gate that drives a whole bank is clocked one
subtree ahead of its registers, 250 to 300 ps here. Its enable then loses that
time, and most enables come from an input port with 791 ps of the budget
already spent outside. The clock tree stage therefore copies each gate once
for every 24 registers it drives (198 copies in the slice, 684 in the fabric)
and places each copy at the middle of its group, so that gates are clocked
with the leaves.

The slice's remaining misses are the enables of the four beat slots of
``u_forward``, from ``fwd_valid``. A slot's 256 data registers span the
strip, so the enable reaches gate copies up to 200 um from the pin through a
chain of five buffers (130 ps), and the copies are still clocked about 140 ps
ahead of the launching flops' mean. The budget of 791 ps leaves 350 ps inside
the slice, which cannot hold both. The sending side of these paths is a
register with a buffer behind it, which needs far less than 350 ps, so the
fix is a split of the partition budgets with more of the period at the
receiver (for example 600 ps outside on inputs and 900 ps on outputs). That
change reruns both partitions from placement and was not made in this pass. A
trial placement of the slice with 600 ps outside on those inputs and 900 ps
on those outputs, outside the committed flow, met timing as before (WNS +6.4
ps at SS, on an internal path into ``u_bank3``); its clock tree stage had not
finished when this pass ended.

Hold repair added a buffer on most shift paths because the chains were
stitched before the tree, by location, and consecutive flops often sat on
different leaves. Chains are now stitched again after the tree, leaf by leaf
along the same serpentine, and only the links between leaves see skew. The
flow's own SDC keeps ``scan_en`` free, so those links are still repaired.

The register files are moved one buffer ahead of their leaf, because the tree
builder balances them with the flops that write them. Odb edits that destroy
cells leave stale objects in the session's timer (repair then stopped with
ORD-2018 in the slice and a crash in the fabric), so repair runs in a fresh
session on the saved tree.

4. Not checked here
===================

Clock slew at the typical corner and the port skew that sign-off judges are
read in the sign-off runs, not here.
