=====================================
r01: first synthesis and GUIDE_BITS
=====================================

The first synthesis of the complete RTL was run at each accepted guide width,
with the slow-corner library, the functional constraints and every register
kept by name. Cells are counted as the sign-off size check counts them:
``logic_cells`` leaves out buffers and tie cells, ``synth_cells`` counts every
cell, the ten SRAMs included.

.. list-table::
   :header-rows: 1

   * - GUIDE_BITS
     - logic_cells
     - synth_cells
     - registers
     - estimated slack after layout (ns)
   * - 7
     - 28,123
     - 29,593
     - 5,848
     - +0.08
   * - 8
     - 28,420
     - 29,854
     - 5,978
     - +0.12
   * - 9
     - 29,428
     - 30,814
     - 6,108
     - +0.01

``GUIDE_BITS`` 9 comes nearest the planned 31,000 cells, so it is the built
value. The count is 5% under the plan with scan flip-flops, the clock tree and
repair still to come, so the planned size stands.

The synthesis estimate names the latest path at 9 bits as the exposure ratio
from the core's configuration register into the blend unit's ``S * RATIO``
product (``u_cfg_core.active_q`` to ``u_blend.short_scaled_1``). Placement
(r02) shows 1.00 ns of setup slack, so no RTL change was made for it.

Run at commit e7a18f2 (RTL) with the flow of commit c267593.
