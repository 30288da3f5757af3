.. ======================================================================
.. stages.rst : pipeline stages of each unit
.. ======================================================================

Pipeline stages
---------------

Stage registers are named after their unit and stage, for example
``eq_s6_sum``, so that endpoints can be grouped by stage. Logic depths are
estimates at the slow corner before layout.

.. include:: stages_path.rst

.. include:: stages_fit.rst

.. include:: stages_ctl.rst

.. include:: stages_csr.rst
