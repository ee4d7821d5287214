Perlite-EPD
===========

Perlite-EPD is a decentralized expectation-propagation MIMO detector node
(``epd_node``) for a massive-MIMO uplink baseband chip, with four hardened
panel partitions (``epd_panel``), built on ASAP7 for 850 MHz. The
specification is the entry point, and the other chapters give the
interfaces, units, arithmetic and test vectors in detail.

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
