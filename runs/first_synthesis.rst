.. ======================================================================
.. first_synthesis.rst : cell count of the first full synthesis
.. ======================================================================

=====================================
First synthesis and the lane count
=====================================

The first full synthesis was made at ``LANES`` = 6 with the complete RTL
(commit with the message "Capture, raw buffer, sequencer, output buffer and
top"). Two counts were taken: a plain Yosys map to ASAP7 RVT cells at the
slow corner (``abc -D 909``), and the flow's synthesis step (ORFS, RVT and
LVT, speed script, Booth and Kogge-Stone operators).

.. table::

   ===================== ============ ===================================
   Unit                  Cells (map)  Note
   ===================== ============ ===================================
   ``tac_solver``        17,759       plan 5,500; exact 90 x 43-bit terms
   ``tac_fit_lane``      5,193 each   plan 3,800
   ``tac_equalizer``     7,723        plan 7,000
   ``tac_erasure``       6,245        plan 1,800
   ``tac_baseline``      4,768        plan 1,800
   ``tac_residual``      4,210        plan 1,800
   ``tac_csr``           1,749        plan 3,000
   ``tac_sequencer``     1,332
   ``tac_out_buffer``    1,124
   ``tac_capture``       790
   ``tac_slicer``        342
   ``tac_raw_buffer``    271
   whole design          77,504       at ``LANES`` = 6
   ===================== ============ ===================================

The flow's synthesis of the same RTL gave 112,435 cells and 17,577 um2
(11,959 um2 of standard cells besides the SRAMs), because its speed script
adds buffers and uses smaller cells.

Without the lanes the design holds about 46,300 cells in the plain map, so
the counts by lane number are:

.. table::

   ======== ============== ===================
   LANES    Cells (map)    Cells (flow, est.)
   ======== ============== ===================
   4        67,100         about 97,000
   6        77,500         112,435
   8        87,900         about 127,000
   ======== ============== ===================

No value comes near the planned 52,000 cells. The nearest is ``LANES`` = 4,
which is set. The planned size is corrected to the measured count rather
than padded or cut: the estimate of the plan missed mainly the solver's
exact wide arithmetic and the three units of the correction path that carry
four samples a cycle. The vectors were regenerated for four lanes, and the
model checks still pass.
