jocassee-cal
============

.. toctree::
   :maxdepth: 2

   specification
   interface
   pinout
   design_review
   verification
