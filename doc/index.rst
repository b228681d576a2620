hedonic-dre
===========

hedonic-dre is the capture-replay decompression engine of a 400GbE recording
appliance, built in ASAP7 for 962 MHz and then 1.0 GHz.

.. toctree::
   :maxdepth: 1

   specification
   interface
   partitions
   workload
   lane
   record
   top
   floorplan
   verification
   testbench
   integration
   design_review
