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
   stage_margins
   rc_correlation
   checks
   integration
   protocol
   design_review
