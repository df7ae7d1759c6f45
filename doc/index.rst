Avellino-SSU
============

.. toctree::
   :maxdepth: 2

   plan
   interface
   engine
   partition
   top
   flow
   integration
   protocol
   design_review
