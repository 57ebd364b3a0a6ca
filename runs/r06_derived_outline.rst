============================================
r06: layout at the derived outline
============================================

The outline was derived from r04's routed cell area (see the design plan,
section on the outline at RTL freeze): core 2,904.48 by 1,814.40 um, die
2,935.20 by 1,844.64 um. The block was laid out again from synthesis and the
sign-off command run whole on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 (first outline)
     - r06 (derived outline)
   * - Utilization
     - 53.1%
     - 54.0%
   * - Setup, slow corner (sign-off)
     - +1.23 ns
     - +1.00 ns
   * - Hold, fast corner (sign-off)
     - +0.12 ns
     - +0.11 ns
   * - clk insertion, skew (sign-off, slow)
     - -
     - 2.09 ns, 0.17 ns
   * - Wire length
     - 2.24 m
     - 2.18 m

28 checks passed, among them DRC (0 markers), LVS, IR drop (0.06% with the
feed points at the TopMetal2 crossings), power (69.6 mW at full load) and
gate simulation. One failed:

::

   FAIL  electrical   17 of 19 items passed
       fail slew/func/slow_1p08V_125C: 2 pins over; worst _30880_/B1 2.63 ns
       (at most 2.507), _30879_/Y 2.618 ns (at most 2.507)

The net is a 430 um wire over the middle SRAM row, from an ``a21oi_1`` in
the north channel to the exposure-delay write data in the south channel. The
flow's own extraction put it just under the limit, while sign-off's slow
corner takes 12% more capacitance. A slew margin on the routing stage's
repair alone did not reach it, because nothing was over the limit there. The
ECO stage now holds slews to 80% of the Liberty limit in its own session and
repairs what is over; it resized the driver, and a partial sign-off run on
that layout passed the electrical check (19 of 19). The final layout and its
whole run are r07.

The ``record`` check failed too, as it must before the first recorded run.
