Canopus-ATS
===========

Canopus-ATS is the attention scheduler and partial-state merge tile of an LLM
serving accelerator, in ASAP7 at 900 MHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   arithmetic
   integration
   design_review
