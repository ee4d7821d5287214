Perlite-EPD
===========

Perlite-EPD is a decentralized expectation-propagation MIMO detector node
(``epd_node``) for a massive-MIMO uplink baseband chip, with four hardened
panel partitions (``epd_panel``), built on ASAP7 for 850 MHz. The
specification is the entry point. The other chapters give the interfaces,
units, arithmetic and test vectors in detail, the change of the channel
store for the SRAM release, the notes for chip integration and the design
review.

.. toctree::
   :maxdepth: 2

   specification
   interface
   units
   arithmetic
   vectors
   memory_change
   integration
   design_review
