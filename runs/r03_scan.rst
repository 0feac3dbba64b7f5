r03: scan chains at 56
======================

With the 32-entry command queue the block has 15,883 scanned flops, 15,705 of
them on core_clk. At 300 flops a chain these need 53 core chains and one ring
chain, more than the 48 ports set at r01, and the stitching script stops when
a domain needs more chains than the block has. SCAN_CHAINS was set to 56, the plan's count (53 core chains and one ring
chain) plus two spare core chains, so that a later change of up to about 600
flops keeps the port width. Synthesis, floorplan and placement were then run
from the same scripts at commit 1b87053.

Result
------

The chain table (build/flow/reports/scan_chains.txt) gives::

    chains 56, flops 15883, longest 286, shortest 178, limit 300
    domain core: 15705 flops in 55 chains
    domain ring: 178 flops in 1 chains
    synchronizer stages 14, none within 2 places of a chain end

The core chains run 254 to 310 um of estimated wire each. The floorplan check
passed all chain items (one index from scan_in to scan_out, every scan flop
once, length, one clock tree per chain, no synchronizer at an end), and the
shift simulation on the placed netlist printed::

    NOTE 56 chains shifted over 500 edges, at least 200 bits compared on each
    FIGURE scan_chains 56
    FIGURE max_chain_length 286
    PASS

It took about 90 seconds. With an inverter put in front of the middle flop of
chain 7, or the middle flop of chain 20 cut from its predecessor, it failed as
it must, each with ``FIGURE scan_chains 55`` and an ERROR line for the chain.

.. list-table::
   :header-rows: 1

   * - figure
     - 48 chains (before)
     - 56 chains
   * - scanned flops
     - 15,883
     - 15,883
   * - longest chain
     - 335 at best (47 core chains), over the limit
     - 286
   * - placed setup WNS, mode high, SS
     - not placed
     - +13.5 ps
   * - placed hold WNS, FF
     - not placed
     - +5.1 ps
   * - utilization at floorplan
     - not sized
     - 53.83%

Placement timing is with ideal clocks. The worst setup paths run from the
oldest-slot one-hot registers of descriptor_store's write queue through 16
levels to the slot index, and the worst hold paths are the link data inputs.
