Receive steering prototype
==========================

.. toctree::
   :maxdepth: 2

   specification
   interface
   budgets
   formats
   decisions
   engine
   datapath
   dma
   rx_port
   memory
   host_bridge
   clocks
   pins
   floorplan
   protocol
   timing
   model_files
   verification
   design_review
