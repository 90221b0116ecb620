OLOMAO-MPF
==========

OLOMAO-MPF is the segment fanout block of an endcap muon trigger ASIC. Eight
receive lanes check and decode chamber segments from eight links and send one
multicast copy per segment to six destinations, which keep the eight best
copies of each bunch crossing and send them to their transmitters.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   verification
   protocol_models
