Gray buses
==========

Written by ``scripts/gray_buses.py`` from the routed databases of commit ``c922be7``
(source tree clean).

Every register of several bits that crosses between clocks through two-flop
synchronizers is a Gray pointer, one bit changing per step. Each bus is
measured twice, in the partition's own database with its clocks at its pins
and in the top with the partitions' netlists and parasitics under each
instance. Delay is the worst path from the launching register's clock pin
to the D pin of the first synchronizer stage. Spread is the difference
between the latest and the earliest arrival of the bits at their first
stages, launch clock insertion included. The limits are 889 ps of
delay and 100 ps of spread, and a bus passes below both.

The buses are the registers of several bits among the 12 that the sign-off
configuration of ``cdr_lane`` lists as crossing through synchronizers:
2 buses, 10 single bits and 0 not found in the netlist.
Each of the partition's 21 first stages is traced back to the register
that feeds it, so that any other register of several bits crossing there is
found too.
``kabru_cdr`` lists no synchroniser crossing of its own, so its buses are those
of its cdr_lane instances (168 first stages in all).

``cdr_lane`` alone
------------------

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - from
     - to
     - first stage
     - delay SS
     - spread SS
     - delay FF
     - spread FF
     - result
   * - ``u_elastic_buffer.u_write.write_gray``
     - 5
     - rx_clk
     - core_clk
     - ``u_elastic_buffer.u_read.u_write_sync.meta``
     - 169.3
     - 15.7
     - 78.3
     - 7.4
     - pass
   * - ``u_elastic_buffer.u_read.read_gray``
     - 5
     - core_clk
     - rx_clk
     - ``u_elastic_buffer.u_write.u_read_sync.meta``
     - 179.2
     - 29.3
     - 83.5
     - 13.6
     - pass

``kabru_cdr``, partitions in place
----------------------------------

.. list-table::
   :header-rows: 1

   * - bus
     - bits
     - from
     - to
     - first stage
     - delay SS
     - spread SS
     - delay FF
     - spread FF
     - result
   * - ``u_lane0/u_elastic_buffer.u_write.write_gray``
     - 5
     - rx_clk0
     - core_clk
     - ``u_lane0/u_elastic_buffer.u_read.u_write_sync.meta``
     - 169.3
     - 15.7
     - 78.3
     - 7.4
     - pass
   * - ``u_lane0/u_elastic_buffer.u_read.read_gray``
     - 5
     - core_clk
     - rx_clk0
     - ``u_lane0/u_elastic_buffer.u_write.u_read_sync.meta``
     - 179.2
     - 29.3
     - 83.5
     - 13.6
     - pass
   * - ``u_lane1/u_elastic_buffer.u_write.write_gray``
     - 5
     - rx_clk1
     - core_clk
     - ``u_lane1/u_elastic_buffer.u_read.u_write_sync.meta``
     - 169.3
     - 15.7
     - 78.3
     - 7.4
     - pass
   * - ``u_lane1/u_elastic_buffer.u_read.read_gray``
     - 5
     - core_clk
     - rx_clk1
     - ``u_lane1/u_elastic_buffer.u_write.u_read_sync.meta``
     - 179.2
     - 29.3
     - 83.5
     - 13.6
     - pass
   * - ``u_lane2/u_elastic_buffer.u_write.write_gray``
     - 5
     - rx_clk2
     - core_clk
     - ``u_lane2/u_elastic_buffer.u_read.u_write_sync.meta``
     - 169.3
     - 15.7
     - 78.3
     - 7.4
     - pass
   * - ``u_lane2/u_elastic_buffer.u_read.read_gray``
     - 5
     - core_clk
     - rx_clk2
     - ``u_lane2/u_elastic_buffer.u_write.u_read_sync.meta``
     - 179.2
     - 29.3
     - 83.5
     - 13.6
     - pass
   * - ``u_lane3/u_elastic_buffer.u_write.write_gray``
     - 5
     - rx_clk3
     - core_clk
     - ``u_lane3/u_elastic_buffer.u_read.u_write_sync.meta``
     - 169.3
     - 15.7
     - 78.3
     - 7.4
     - pass
   * - ``u_lane3/u_elastic_buffer.u_read.read_gray``
     - 5
     - core_clk
     - rx_clk3
     - ``u_lane3/u_elastic_buffer.u_write.u_read_sync.meta``
     - 179.2
     - 29.3
     - 83.5
     - 13.6
     - pass
   * - ``u_lane4/u_elastic_buffer.u_write.write_gray``
     - 5
     - rx_clk4
     - core_clk
     - ``u_lane4/u_elastic_buffer.u_read.u_write_sync.meta``
     - 169.3
     - 15.7
     - 78.3
     - 7.4
     - pass
   * - ``u_lane4/u_elastic_buffer.u_read.read_gray``
     - 5
     - core_clk
     - rx_clk4
     - ``u_lane4/u_elastic_buffer.u_write.u_read_sync.meta``
     - 179.2
     - 29.3
     - 83.5
     - 13.6
     - pass
   * - ``u_lane5/u_elastic_buffer.u_write.write_gray``
     - 5
     - rx_clk5
     - core_clk
     - ``u_lane5/u_elastic_buffer.u_read.u_write_sync.meta``
     - 169.3
     - 15.7
     - 78.3
     - 7.4
     - pass
   * - ``u_lane5/u_elastic_buffer.u_read.read_gray``
     - 5
     - core_clk
     - rx_clk5
     - ``u_lane5/u_elastic_buffer.u_write.u_read_sync.meta``
     - 179.2
     - 29.3
     - 83.5
     - 13.6
     - pass
   * - ``u_lane6/u_elastic_buffer.u_write.write_gray``
     - 5
     - rx_clk6
     - core_clk
     - ``u_lane6/u_elastic_buffer.u_read.u_write_sync.meta``
     - 169.3
     - 15.7
     - 78.3
     - 7.4
     - pass
   * - ``u_lane6/u_elastic_buffer.u_read.read_gray``
     - 5
     - core_clk
     - rx_clk6
     - ``u_lane6/u_elastic_buffer.u_write.u_read_sync.meta``
     - 179.2
     - 29.3
     - 83.5
     - 13.6
     - pass
   * - ``u_lane7/u_elastic_buffer.u_write.write_gray``
     - 5
     - rx_clk7
     - core_clk
     - ``u_lane7/u_elastic_buffer.u_read.u_write_sync.meta``
     - 169.3
     - 15.7
     - 78.3
     - 7.4
     - pass
   * - ``u_lane7/u_elastic_buffer.u_read.read_gray``
     - 5
     - core_clk
     - rx_clk7
     - ``u_lane7/u_elastic_buffer.u_write.u_read_sync.meta``
     - 179.2
     - 29.3
     - 83.5
     - 13.6
     - pass

Inputs
------

.. list-table::
   :header-rows: 1

   * - file
     - sha256
   * - ``build/eco3/cdr_lane/final/cdr_lane.v``
     - ``3f270055354e2e5b5318267f011087f34adf9fea61c137b47a6b45d8720ab87c``
   * - ``build/eco3/cdr_lane/final/cdr_lane.spef``
     - ``2ddc523f7a79423c7508b1448c77e3ffaa43da6712d6c8683a627827d1eee475``
   * - ``build/eco3/kabru_cdr/final/kabru_cdr.v``
     - ``bdf7456c526b278acbba5baf80a0233dfe2828ff6831ece47601fa03bf002e08``
   * - ``build/eco3/kabru_cdr/final/kabru_cdr.spef``
     - ``24425ba4ef823e8e649734d22813962b5e607803709f608a32ca23c229e4b5f1``

Result
------

PASS. Every bus was found and measured at every corner, 16 of them in the top.
