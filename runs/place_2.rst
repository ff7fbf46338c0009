Placement 2: kept registers removed by the floorplan step
=========================================================

With the exceptions restored, the placement met the core clock at the slow corner: WNS +31.6 ps, TNS 0.
The floorplan check then counted 18,561 scan flops against the netlist's 18,609 registers.

Cause
-----

The flow's floorplan step removes logic that nothing reads.
It took 48 registers that synthesis had kept on purpose, among them the stale guard's two 16-bit sequence copies (``u_rsp.u_stale_guard.received_hold``, ``stored_hold``) and ``u_rsp.context_sequence``, which stepping A1 needs beside the tag state macros.
Together with the gates in front of them it removed 114 instances.

Fix
---

``flow/keep_registers.tcl`` marks every register ``dont_touch`` before that step, and the scan swap clears the mark again.
The step then removed 32 instances, all buffers and inverters with no reader, among them the inverters behind the two sequence copies; the registers themselves stay.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after (place_3)
   * - scan flops
     - 18,561
     - 18,609
   * - instances removed as dead
     - 114
     - 32
   * - WNS (ps)
     - +31.6
     - +35.6
