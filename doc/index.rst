Avellino-SSU
============

.. toctree::
   :maxdepth: 2

   plan
   interface
   engine
   partition
   top
   protocol
   design_review
