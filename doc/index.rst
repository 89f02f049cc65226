.. ==========================================================================
.. index.rst : Melodica-LSQ document set
.. ==========================================================================

============
Melodica-LSQ
============

Melodica-LSQ is the load-store queue of one core of an automotive lockstep
pair, hardened flat on sky130hd at 79 MHz with six SRAM macros.

.. toctree::
   :maxdepth: 2

   specification
   interface
   models
   design_review
   integration
   verification
   signoff
