Slice: first synthesis of the full RTL
======================================

The first synthesis of the complete slice RTL, with eight store-buffer entries,
gave 32,867 cells and 8,169 registers (4,861 um2 of standard cells beside the
12,640 um2 of macros). That is 37% over the planned 24,000 cells, and the flops
did not fit 16 scan chains of at most 380 (6,080 flops).

The registers by unit were: store buffer 1,688, repair queue 1,688, request
queue 1,373, miss unit 914, check 609, response queue 552, each copy's compare
register 363, each copy's issue logic 207 and the pseudo-LRU state 192.

Fix
---

The store buffer was set to six entries, the lowest value that the
specification allows and the one nearest the planned size. The slice got 24
scan chains, which leaves room under 380 flops a chain for the late change's
two flops. Later RTL work took the request queue's payload select off the late
request inputs and added output registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Store-buffer entries
     - Cells
     - Registers
     - Chains (longest)
   * - first synthesis
     - 8
     - 32,867
     - 8,169
     - 16 (over 380)
   * - after the change
     - 6
     - 29,967
     - 7,844
     - 24 (327)

Not checked here: timing, which the placement runs judge.
