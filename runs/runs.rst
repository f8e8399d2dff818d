.. ===========================================================================
.. runs.rst
.. Table of the layout runs of the receive port
.. ===========================================================================

=========================
Mactra-FDXEC: run table
=========================

Each run that decided something has a record of its own in this folder. The
figures are at the SS corner with 5% OCV and the specification's
uncertainty, as the flow's own timing reports give them after the stage
reached. Cell area is the synthesized netlist's, before scan, taps and
repair. The runs are listed in the following table.

.. table:: Runs

   ===  ================  ==========  ========  =============  =========  ========  =====  ===========  ===========
   Run  Commit            Stage       COEF_W    WNS (ps)       TNS (ps)   Hold      GR     DRC          Cells
   ===  ================  ==========  ========  =============  =========  ========  =====  ===========  ===========
   r01  454771e + edits   placement   18        -204.9         -17,184    not run   --     --           38,802
   r02  b707ec8           placement   18        +17.3          0          not run   --     --           43,069
   r03  2dc12dc           placement   19        +19.8          0          not run   --     --           43,549
   ===  ================  ==========  ========  =============  =========  ========  =====  ===========  ===========

GR is the global-route overflow and DRC the router's count, both only after
routing.
