Partition cell growth from synthesis to the final layout
========================================================

The partition has 34,405 cells after synthesis and 46,393 placed cells in its
final layout of revision a, 11,988 or 34.8% more. Both figures are those of
the partition's sign-off run in ``build/signoff/lsq_bank-a`` (SIGNOFF PASS),
which counts placed cells without taps, fill, decaps and the three register
files. The growth was broken down from the instance names and masters of the
synthesized netlist and of each stage's DEF in ``build/lsq_bank/a``.

Files read
----------

The stage files were written by a rebuild of the partition between 12:06 and
12:11 on 2026-12-25 and were read after it ended. The synthesized netlist
dates from 00:55 the same day. The netlist and the final DEF have the SHA-256
sums that the sign-off run lists among its inputs (``6094c5a0...`` and
``c43483f1...``), and the rebuild's ``10_eco.def`` and final DEF are byte for
byte the files of 08:46 that the run read. The figures below therefore hold
for the signed-off layout too.

The last column counts the cells of the stage before whose master changed
by a resize, a threshold swap or the scan swap, none of which changes the
count.

====================== ======== ======= ======== ===============
File                   Written  Cells   Change   Masters changed
====================== ======== ======= ======== ===============
``synth/lsq_bank.v``   00:55:59 34,405
``1_floorplan.def``    12:06:51 34,405  0        0
``3_scan_swap.def``    12:06:51 34,406  +1       10,584
``5_scan_stitch.def``  12:07:01 37,329  +2,923   4,558
``6_place_detail.def`` 12:07:07 37,329  0        47
``7_cts.def``          12:07:44 45,317  +7,988   5,361
``8_route_global.def`` 12:07:58 46,392  +1,075   1,004
``9_route_detail.def`` 12:08:07 46,392  0        0
``10_eco.def``         12:11:28 46,393  +1       0
``final/lsq_bank.def`` 12:11:33 46,393  0        0
====================== ======== ======= ======== ===============

``2_pdn.def`` and ``4_place_global.def`` hold the same cells as the stage
before them.

Growth by class
---------------

New cells are told apart by the prefix of their instance names, and a
synthesized cell counts as removed when its name is no longer in the DEF.

==================================== ====== ====== ====== ====== ==== =======
Class (name prefix)                  Scan   Scan   Clock  Global ECO  Total
                                     swap   stitch tree   route
==================================== ====== ====== ====== ====== ==== =======
hold cells (``hold``)                0      0      +4,438 +1,016 0    +5,454
rebuilt logic (``remap``)            0      +470   +4,010 0      0    +4,480
synthesized cells removed            0      -472   -3,552 -1     0    -4,025
setup repair buffers (``rebuffer``)  0      +2,847 -346   +58    0    +2,559
slew buffers (``load_slew``)         0      +5     -1     +3     0    +7
clock tree buffers                   0      0      +2,746 0      0    +2,746
port buffers                         0      0      +693   -1     +1   +693
tie cells                            0      +74    0      0      0    +74
scan tie (``scan_tie_low``)          +1     -1     0      0      0    0
all                                  +1     +2,923 +7,988 +1,075 +1   +11,988
==================================== ====== ====== ====== ====== ==== =======

Hold repair is the largest class, 45% of the growth. It starts at the clock
tree stage, once the tree is built and both corners are timed with it, and
goes on at global routing. The clock tree stage's log reports 45, 9 and
4,384 hold buffers and global routing's 151 and 867, of which two were
removed again::

    7_cts.log:          [INFO RSZ-0032] Inserted 4384 hold buffers.
    8_route_global.log: [INFO RSZ-0032] Inserted 867 hold buffers.

Setup repair at scan stitching, at the clock tree stage and at global routing
added 2,559 buffers and inverters and rebuilt cones of logic into 4,480 new
cells (3,563 gates, 917 buffers and inverters). Timing repair removed 4,025
synthesized cells (3,333 gates, 692 buffers and inverters), so it adds 3,021
cells net, the seven slew buffers included. Of the 30,380 synthesized cells
that remain, 3,720 end on another master: 3,199 on another threshold voltage
alone, 351 at another drive and 170 with both.

The clock tree holds 2,743 buffers from the tree builder and the three BUFx8
of the register files. The 272 clock gates are synthesis' own, and no gate or
dummy load was added. The clock tree stage also buffered every port but the
clock::

    7_cts.log: [INFO RSZ-0027] Inserted 551 BUFx3_ASAP7_75t_SL input buffers.
    7_cts.log: [INFO RSZ-0028] Inserted 142 BUFx3_ASAP7_75t_SL output buffers.
    7_cts.log: [INFO CTS-0018]     Created 2743 clock buffers.

Global routing's repair took the buffer off ``req_ld_valid[1]`` and the ECO
stage put one back (``eco_port_buffer``), as in record 004.

Synthesis left one TIEHI and one TIELO. The repair at scan stitching added
74 tie cells, 63 of them TIEHI named after the store data register file and
11 TIELO named after verdict output registers. The scan swap changed the
master of all 10,584 flops to the scan flop of the same drive and threshold,
and the one tie that held the unstitched scan inputs was removed at
stitching, so scan adds no cell.

Not counted in the 46,393 are 1,745 taps from the floorplan, 53,207 fill and
decap cells (53,206 at detailed routing and one more after the ECO) and the
three register files, 101,348 instances in all.

Commands
--------

Each DEF's cells were listed by name and master without taps, fill, decaps
and register files, and compared with the synthesized netlist by name::

    d=build/lsq_bank/a
    export LC_ALL=C
    cells() {
      sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $1 |
        awk '$1 == "-" && $3 !~ /^(FILLER|DECAP|TAPCELL|fakeregfile)/ {gsub(/\\/, "", $2); print $2, $3}' | sort
    }
    awk '$1 ~ /_ASAP7_75t_/ {gsub(/\\/, "", $2); print $2, $1}' $d/synth/lsq_bank.v | sort > synth.txt
    previous=synth.txt
    for stage in 1_floorplan 3_scan_swap 5_scan_stitch 6_place_detail 7_cts 8_route_global 9_route_detail 10_eco final/lsq_bank; do
      name=$(basename $stage)
      cells $d/$stage.def > $name.txt
      echo "$stage: $(wc -l < $name.txt) cells, $(join $previous $name.txt | awk '$2 != $3' | wc -l) masters changed," \
        "$(join -v1 synth.txt $name.txt | wc -l) synthesized removed, $(join -v2 synth.txt $name.txt | awk '$2 ~ /^TIE/' | wc -l) new ties"
      join -v2 synth.txt $name.txt | awk '{print $1}' |
        grep -o -E '^(rebuffer|remap|load_slew|hold|input|output|eco_port_buffer|clkbuf|u_[a-z_]+\.u_macro_clock|scan_tie_low)' |
        sort | uniq -c
      previous=$name.txt
    done

The resizes, the removed cells and the rebuilt logic of the final DEF were
split with::

    join synth.txt lsq_bank.txt | awk '$2 != $3 && !($2 ~ /^DFF/ && $3 ~ /^SDF/) {
      a = $2; b = $3; sub(/_ASAP7_75t_.*/, "", a); sub(/_ASAP7_75t_.*/, "", b)
      va = $2; vb = $3; sub(/.*_/, "", va); sub(/.*_/, "", vb)
      print (a == b ? "threshold" : (va == vb ? "drive" : "both"))}' | sort | uniq -c
    join -v1 synth.txt lsq_bank.txt | awk '{print ($2 ~ /^(BUF|INV|HB)/ ? "buffer" : "gate")}' | sort | uniq -c
    join -v2 synth.txt lsq_bank.txt | awk '$1 ~ /^remap/ {print ($2 ~ /^(BUF|INV|HB)/ ? "buffer" : "gate")}' | sort | uniq -c

Not checked
-----------

The classes rest on instance names. A cell that one repair inserted and a
later one resized is counted once, in its class, and a resize of an inserted
cell is not counted. Sign-off was not run again on the rebuilt files, whose
match with the signed-off layout rests on the SHA-256 sums. The top's growth
from 7,444 synthesized to 18,894 placed cells was not broken down.
