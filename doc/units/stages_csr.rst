.. ======================================================================
.. stages_csr.rst : register file pipeline, crossings and wrappers
.. ======================================================================

Register file
~~~~~~~~~~~~~

``tac_csr`` is clocked by ``csr_clk`` and reset by the synchronized
``csr_rst``. Each AXI4-Lite transfer passes three register stages. The
first stage samples every input pin in every cycle with no logic in front
of it. The second holds the accepted address, already decoded to a one-hot
register select, together with the write data and strobes. The third
executes the write or loads the read data, and holds the response.

The stages are listed in the following table. Arrival times are estimates
at the slow corner before layout, without wire load or buffering, and
include the clock-to-output delay of the launching register.

.. table::

   ======== =============================== ===================================== ==========
   Stage    Registers                       Function                              Arrival
   ======== =============================== ===================================== ==========
   s1       ``csr_s1_*``                    input pins, sampled every cycle       0 ps
   s2       ``csr_s2_*``                    address decode, write data, strobes   360 ps
   s3       ``csr_rdata``                   read multiplexer                      470 ps
   s3       configuration, ``irq_status``   byte-strobed write, W1C               740 ps
   s3       ``csr_bvalid``, ``csr_rvalid``  response, held until taken            230 ps
   ======== =============================== ===================================== ==========

The s3 write paths are dominated by the unbuffered fan-out of the write
enable to about 290 flip-flops. They stay inside the ``csr_clk`` domain,
so they have the full 1,818 ps period.

A handshake is only seen in s1, one cycle after it has taken place.
Each ready is therefore raised for a single cycle, two cycles after its
valid was first sampled, and is kept low until the outcome is known. The
address and data channels are accepted independently, and the write is
executed once both are held in s2. A channel is not opened again until
its response has been taken, so one write and one read are in flight at
most. The timing of a single transfer is given in the following table, in
``csr_clk`` cycles counted from the first cycle of the valid.

.. table::

   ============================================= ==========
   Event                                         Cycle
   ============================================= ==========
   ready high, transfer accepted                 2
   write executed, ``csr_bvalid`` rises          5
   read data loaded, ``csr_rvalid`` rises        5
   next transfer accepted with ready held high   7
   ============================================= ==========

A read and a write accepted in one cycle reach s3 together. The read
register is loaded at the same edge as the written register, so it
returns the value before the write. ``csr_bready`` and ``csr_rready`` act
only on the load enables of ``csr_bvalid`` and ``csr_rvalid``. The read
multiplexer is a one-hot AND-OR over the s2 select, so unlisted addresses
read 0.

The configuration outputs are driven straight from the RW registers,
except ``cfg_window`` and ``cfg_post_trigger``. These come from a register
that holds W / 64 clamped to 16 to 128 and PT / 8 clamped to W / 8 - 1,
one cycle behind the raw registers, which read back as written. The next
command write cannot reach s3 in less than five cycles, so the clamped
values are always in place before the command is issued.

Commands and events
~~~~~~~~~~~~~~~~~~~

All paths between ``csr_clk`` and ``clk`` are single-cycle synchronous
paths of 909 ps. No synchronizer is used.

A ``CMD`` write is checked in s3 against the data, ``wstrb[0]`` and the
current ``st_core_reset``. If it is accepted, ``cmd_toggle`` is flipped and
``cmd_code`` is loaded at the same ``csr_clk`` edge, and both hold until
the next accepted command. A refused write changes neither output and is
answered with SLVERR.

Each event toggle from the core is compared with a copy taken at every
``csr_clk`` edge, and a difference sets its ``IRQ_STATUS`` bit. The set
is ORed in after the W1C clear, so an event wins over a clearing write in
the same cycle. The copies follow the toggles through ``csr_rst``, so no
event is invented when the reset is released. The core's clear of the
toggles can act at the very edge at which ``csr_rst`` is released, after
the copies took the old values, so ``ev_cleared`` from the sequencer
masks the compare while a clear of the last two ``clk`` cycles can show
in the toggles, and the copies take the cleared values without a report.
Because ``csr_clk`` runs at
half the rate of ``clk``, the core must not toggle one event line twice
within two ``clk`` cycles. ``csr_irq`` is registered from the enabled
status bits, one cycle after the bit is set.

The crossing paths that carry logic inside ``tac_csr`` are listed in the
following table, with their estimated logic delay at the slow corner.

.. table::

   ======================================= ======================= ==========
   From (``clk``)                          To (``csr_clk``)        Logic
   ======================================= ======================= ==========
   ``st_*``, ``est_*``                     ``csr_rdata``           290 ps
   ``ev_*``                                ``irq_status``          60 ps
   ``st_core_reset``                       ``cmd_code``, bresp     210 ps
   ======================================= ======================= ==========

Reset synchronizer, clock gate and SRAM wrapper
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tac_reset_sync`` holds two flip-flops, ``sync_stage1`` and
``sync_stage2``, which are cleared asynchronously by the raw reset pin and
shift in a one. The active-high ``rst`` is the inverse of ``sync_stage2``.
It is asserted as soon as the pin falls and released at the second rising
edge after the pin rises. These are the only flip-flops with an
asynchronous reset in the design. In ``scan_mode`` the output is taken
from the pin, so that the tester controls the reset.

``tac_clock_gate`` is the platform cell ``ICGx1_ASAP7_75t_R``, instance
``u_icg``. Its latch is transparent while ``clk`` is low and captures
``enable`` OR ``test_enable``, so the gated clock has no short pulse.
``test_enable`` is tied to ``scan_en`` at the top.

``tac_sram_256x64`` connects its ports one to one to ``fakeram_256x64``,
instance ``u_macro``. Note that the platform's behavioural model of the
macro ORs the write data into the stored word, so it cannot be used for
simulations that overwrite a word.
