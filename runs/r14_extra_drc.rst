=============================================
r14: the kit's extra DRC rules on A0 and B0
=============================================

The whole runs leave the kit's extra DRC rules out, as a release does for a
block of over 10,000 cells. They were run on their own, with ``--only drc``
and ``[decks] extra_rules = true``, on the final GDS of each revision: A0
from r12 (DEF md5 78735608...) and B0 from r13 (DEF md5 b4ee54ef...). The
release run (r15) rebuilt both layouts to the same DEFs.

::

   A0:
   PASS  drc          3 of 3 items passed, 5049 s
       note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist,
       RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
       note: density was not checked

   B0:
   PASS  drc          3 of 3 items passed, 5200 s
       note: black boxes, not checked inside: RM_IHPSG13_1P_1024x32_c2_bm_bist,
       RM_IHPSG13_1P_1024x64_c2_bm_bist (the kit's)
       note: density was not checked

Every deck, the extra ones included, reported 0 markers on both revisions.
Each run took about 85 minutes on 3 or 4 cores beside the other runs, most
of it in two of the extra decks.

The density rules were not run. The block leaves metal fill to the chip's
fill, which must cover the block, as the integration guide states.
