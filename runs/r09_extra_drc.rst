=====================================
r09: DRC with the kit's extra rules
=====================================

The whole runs leave the kit's extra DRC rules out, as a release does for a
block of over 10,000 cells. They were run once on their own, with
``--only drc`` and the extra rules on, on the GDS of r07.

::

   PASS  drc          3 of 3 items passed, 4426 s
       note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist,
       RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
       note: density was not checked

Every deck, the six extra ones included, reported 0 markers. The run took
74 minutes on 8 cores, most of it in two of the extra decks.

The layout of r08 differs from r07 only in five fewer full spare groups and
the placement and routing that follow from that. The extra rules were not
run again on it, and the density rules were not run on either.
