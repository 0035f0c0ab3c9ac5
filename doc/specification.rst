Specification
=============

.. toctree::
   :maxdepth: 2

   spec/overview
   spec/link
   spec/outputs
   spec/partition
   spec/clocks
   spec/receiver
   spec/buffers
   spec/control
   spec/budgets
   spec/correlator
   spec/estimator
   spec/estimator_rtl
   spec/estimator_pipe
   spec/correction_tx
   spec/udp
   spec/floorplan
   spec/io_timing
