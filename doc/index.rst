Leros-FTE
=========

Leros-FTE is the fragment-train timeout and eviction engine of the firewall's state table, built as
eight hardened slices in one top level, in ASAP7 at 1.1 GHz.

.. toctree::
   :maxdepth: 2

   plan
   interface
   slice
   top
   floorplan
   models
   testbench
   design_review
   bus_plan
   integration
