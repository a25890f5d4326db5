Aricant-FEI documents
=====================

.. toctree::
   :maxdepth: 1

   plan
   interface
   retry_protocol
   design_review
   latency
   integration
   release_notes
