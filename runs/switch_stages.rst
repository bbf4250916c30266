..
   ============================================================================
   switch_stages.rst : choice of SWITCH_STAGES from the cell count
   ============================================================================

##############################
Switch retiming stages
##############################

1 Cause
=======

The requirements plan about 50,000 instances and let ``SWITCH_STAGES`` set
the size, two to four stages being acceptable. The first synthesis at three
stages gave far more cells than planned, so the count was taken at
placement for each setting tried.

2 Counts
========

The counts are listed below. Placed cells are standard cells without taps,
end caps and fill, from ``scripts/check_floorplan.py``.

.. table:: Cell counts by SWITCH_STAGES

   ============== ============ ================= ============ ============
   SWITCH_STAGES  Run          Synthesized cells Placed cells Cell area
   ============== ============ ================= ============ ============
   3              p2           59,905            64,170       9,830 um2
   2              p3           58,660            62,714       not taken
   2              p5           not taken         62,726       not taken
   ============== ============ ================= ============ ============

One stage of both directions holds about 880 flops, so the two runs differ
by less than the stage alone would suggest: p3 also carries the skid
register of the replay reader and the extra tx FIFO write register, which
came between the two runs. Four stages were not tried, because two stages
already lie above the planned size.

3 Decision
==========

``SWITCH_STAGES`` is 2, the setting nearest 50,000. The design is about 25%
above the planned instance count at two stages. The rest of the excess lies
in the CRC trees (about 9,000 XOR cells) and the inverting scan flops. Both
are needed by the function, so no further reduction was made.
