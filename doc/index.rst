Lemur-RPD
=========

Lemur-RPD is the multi-packet RPC dispatcher of the switch ASIC. One copy serves
one 800 Gb/s ingress pipeline. It pins the packets of each request to a worker
through a 4,096-entry exact-match table in 16 SRAM macros, sends new requests to
the least-loaded worker of their group, and returns a decision six cycles after
each header, on ASAP7 at 1.6 GHz from release 2.0 and at 1.45 GHz in releases 1.0
to 1.4.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design
   floorplan
   verification
   integration
   eco
   design_review
