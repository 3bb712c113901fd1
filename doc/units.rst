Unit interfaces
===============

The top module ``kimberlite`` connects the units below. Every signal between
units is driven from a register unless stated. Types come from ``kml_pkg``.

Hierarchy
---------

==================  ====================  =============================================
instance            module                contents
==================  ====================  =============================================
u_core_reset        kml_reset_sync        ``rst_n`` synchronizer on ``clk``
u_axi_reset         kml_reset_sync        ``aresetn`` synchronizer on ``aclk``
u_deframer          kml_deframer          input stage, kml_channel_table, D0 and D1,
                                          kml_crc, kml_parser; drives the descriptor
u_injector          kml_injector          kml_rule x RULES, kml_lfsr, kml_hold_queue
                                          (Q0, Q1), kml_verdict_queue
u_tracker           kml_tracker           T0, T1, T2, the window loop and the sweep
u_statistics        kml_statistics        S0, S1, S2, maximum depth, clear-on-read
u_regfile           kml_regfile           core side of the handshake, decode, global
                                          registers, initialization pass
u_axi_slave         kml_axi_slave         AXI4-Lite slave and ``irq`` register (aclk)
==================  ====================  =============================================

Common inputs of every core unit: ``clk``, ``reset_n`` (synchronized, active
low, used as a synchronous reset), ``test_mode`` (test enable of the unit's
clock gates).

Initialization pass
-------------------

``kml_regfile`` drives ``init_active`` high for the 256 cycles that follow
the release of the core reset, with ``init_row[7:0]`` counting 0 to 255. Each
unit with an SRAM writes its idle value into row ``init_row`` in every such
cycle. ``init_active`` is high in the reset cycles too, with ``init_row`` 0.
Units ignore descriptors and register requests while it is high.

Register bus
------------

``kml_regfile`` decodes the address and sends each access to exactly one
unit, then waits for that unit's answer. One bus per unit:

=====================  =========  ==================================================
signal                 direction  meaning
=====================  =========  ==================================================
``reg_request``        to unit    one-cycle pulse that starts an access
``reg_write``          to unit    1 write, 0 read; held with the request
``reg_address[13:0]``  to unit    byte address; held until ``reg_done``
``reg_write_data``     to unit    32 bits; held until ``reg_done``
``reg_done``           from unit  one-cycle pulse, one for each request, at least
                                  one cycle after it
``reg_read_data``      from unit  32 bits, valid with ``reg_done``
``reg_error``          from unit  with ``reg_done``: the address is not a register
                                  of the unit, or a read-only one was written
=====================  =========  ==================================================

Address ranges: deframer 0x0400 to 0x07FF, injector 0x0800 to 0x0FFF,
statistics 0x1000 to 0x1CFF, tracker 0x1D00 to 0x1DFF and BUNDLE_COMMAND,
regfile everything else. The regfile forwards a write of BUNDLE_COMMAND to
the tracker at its own address 0x0028.

Descriptor bus
--------------

``kml_deframer`` drives ``desc_valid`` and ``desc`` (``descriptor_t``) from
the register taken at edge 3 of the pipeline: one descriptor for every closed
frame, in closing order, at most one per cycle. The injector and the tracker
both take it in the same cycle, and neither can stall it.

Verdict side of the injector
----------------------------

``kml_injector`` drives ``vd_valid`` and ``vd_data`` directly from its output
register and takes ``vd_ready``. Its status outputs: ``verdict_overflow`` and
``hold_overflow`` (one-cycle pulses per lost verdict or passed delay),
``hold_occupancy[9:0]``, ``verdict_occupancy[4:0]``. Its inputs from the
regfile: ``inject_enable``, ``lfsr_seed[31:0]`` and ``lfsr_seed_write`` (a
one-cycle pulse after the seed register is written).

Statistics update bus
---------------------

``kml_tracker`` sends at most one update per tracker slot, registered:

=========================  ===========================================================
signal                     meaning
=========================  ===========================================================
``stat_valid``             an update for ``stat_bundle[5:0]``
``stat_fragment``          add 1 to FRAGMENTS and ``stat_length[10:0]`` to BYTES of
                           class ``stat_class[1:0]``
``stat_event``             add ``stat_event_count[23:0]`` to S2 counter
                           ``stat_event_kind[1:0]`` (loss, timeout, FCS, format)
``stat_depth_valid``       raise the maximum depth to ``stat_depth[5:0]`` if larger
=========================  ===========================================================

The tracker also takes ``sweep_interval[15:0]`` from the regfile.

Handshake between the domains
-----------------------------

==========================  ===========  ===============================================
signal                      from         meaning
==========================  ===========  ===============================================
``request``                 AXI slave    level: an access is wanted
``request_write``           AXI slave    held with ``request``
``request_address[13:0]``   AXI slave    held with ``request``
``request_data[31:0]``      AXI slave    held with ``request``
``answer``                  regfile      level: the access is done
``answer_data[31:0]``       regfile      held with ``answer``
``answer_error``            regfile      held with ``answer``
``busy``                    regfile      level: high from taking a request until
                                         ``answer`` has fallen
``core_ready``              regfile      out of reset and initialization done
``irq_level``               regfile      OR of the enabled interrupt status bits
==========================  ===========  ===============================================

The slave raises ``request`` only while ``busy`` and ``answer`` are low and
``core_ready`` is high, and drops it only after ``answer`` rises (or at its
own reset). The regfile takes a request when ``request`` is high and
``busy`` is low, raises ``answer`` when the access is done, drops ``answer``
once ``request`` is low, and drops ``busy`` in the cycle after ``answer``
falls. Every signal is a register of its domain. The clocks are synchronous,
so no synchronizer is needed.
