Aricant-FEI documents
=====================

.. toctree::
   :maxdepth: 1

   plan
   interface
   eco_plan
   grade_plan
   fast_eco_plan
   compact_plan
   r16_plan
   retry_protocol
   design_review
   latency
   integration
   release_notes
