Trial synthesis over SLOTS
==========================

We synthesized the channel partition with ``SLOTS`` at 32, 48 and 64 to see how much the slot
count moves the size, and the top level once at the committed 48. Each trial used a copy of the
package that differs in ``SLOTS`` alone (``make synth-slots``), with the flow's synthesis script
at the slow corner (LVT and RVT, flops mapped to ``DFFHQNx1``, no adder map, ABC for delay at
943 ps). Cells are leaf cells (clock gates and tie cells included, SRAMs and black boxes not).
Area is standard-cell area from the Liberty views.

Partition by SLOTS
------------------

===== ===== ======== ===== =========== =====
SLOTS cells area um2 flops clock gates SRAMs
===== ===== ======== ===== =========== =====
32    9,593 1,508.0  3,531 10          6
48    9,606 1,509.3  3,531 10          6
64    9,600 1,508.8  3,531 10          6
===== ===== ======== ===== =========== =====

Slot contents live in SRAM, so ``SLOTS`` only reaches the pointer and count compares. From 32 to
64 the partition moves by 13 cells (0.1%), all in ``landing`` and ``staging``. Any value in the
accepted range gives the same floorplan, and we keep 48. The first RTL that landed gave 10,016,
10,025 and 10,084 cells at the three values, and its landing header read-through has since been
removed.

Partition by unit at SLOTS = 48
-------------------------------

Counts include the wrapper instances of each unit.

========== =====
unit       cells
========== =====
ingress    3,269
landing    2,173
publisher  1,446
tx_stream  1,220
rx_lanes   1,185
staging    292
========== =====

The flops are mostly wide data registers: the ingress skid (two mesh beats), the flit and egress
registers, the registered broadcast beat and the landing write buffers. ``DFFHQNx1`` has only an
inverted output, so synthesis adds 1,777 inverters, about a fifth of the cells.

Both levels at SLOTS = 48
-------------------------

========= ================================ ====== ======== ====== ===========
level     synthesized as                   cells  area um2 flops  clock gates
========= ================================ ====== ======== ====== ===========
partition ``crayfish_channel``, one copy   9,606  1,509.3  3,531  10
top       ``crayfish_sb``, own logic only  25,991 4,989.9  11,442 58
========= ================================ ====== ======== ====== ===========

At the top the partitions and the PHY are black boxes, and the port buffers (about 10,300) come
later in placement. Eight partitions and the top give about 103,000 synthesized cells before
port buffers, scan and repair.

Against the plan
----------------

The plan sized a partition for 24,000 cells and the top for 19,000 of its own. The partition
synthesizes to about 9,600, which is 40% of the plan, and the top's own logic to about 26,000,
which is 1.4 times the plan. No value of ``SLOTS`` brings the partition near 24,000, so the
planned sizes in the specification need correcting from these counts, and the partition outline
is sized from the 9,606 cells (see the floorplan record).

What was not checked: these counts come before scan, port buffers and repair, which add about
2,100 port buffers and a few hundred repair buffers to a partition (see the placement record).
