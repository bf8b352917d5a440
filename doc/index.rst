Kawarau-DPD
===========

Kawarau-DPD is the 2 GS/s transmit digital predistorter of one channel of our
4T4R transceiver. It runs at 1.0 GHz in ASAP7, with a memory-polynomial
product fabric, a feedback capture into seven SRAMs and one damped
Gauss-Newton iteration per capture. These documents specify it and record how
it is handed to chip integration.

.. toctree::
   :maxdepth: 2

   specification
   interface
   datapath
   adaptation
   control
   integration
   design_review
