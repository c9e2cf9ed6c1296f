==========================================
Sparrow-RRS
==========================================

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   protocol_model
