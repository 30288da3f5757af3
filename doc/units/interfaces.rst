.. ======================================================================
.. interfaces.rst : signals between the units of hawkbit_tac
.. ======================================================================

Unit interfaces
---------------

Every unit is clocked by ``clk`` (or its gated copy) and reset by the
synchronized, active-high ``rst`` of its domain, used synchronously. A
pulse is high for exactly one cycle. Buses of several fields pack field j
at bits [w j + w - 1 : w j].

Sequencer to sample path and lanes. ``pass_start`` is high in the cycle
in which the raw read address register holds word 0 of the pass. Raw word
k of the pass is then presented on ``rw_*`` with ``rw_valid`` high in cycle
2 + 2k. After the last word of the window, exactly two pad words follow at
the same spacing, with ``rw_pad`` high and ``rw_data`` zero; they give the
look-ahead its zeros and are never written or summed.

.. table::

   ====================== ====== ================= ===================================
   Signal                 Bits   From              Meaning
   ====================== ====== ================= ===================================
   ``cfg_load``           1      sequencer         pulse: retry taken, load shadows
   ``pass_start``         1      sequencer         pulse: word 0 address registered
   ``pass_last``          1      sequencer         level: current pass is pass 4
   ``fit_enable``         1      sequencer         level: current pass is 1 to 3
   ``onset_point``        10     sequencer         P0, stable from retry to pass 4 end
   ``rw_valid``           1      raw buffer        word present (one cycle in two)
   ``rw_data``            64     raw buffer        eight raw samples, sample 0 in 7:0
   ``rw_index``           10     raw buffer        window word index w
   ``rw_first``           1      raw buffer        word 0 of the window
   ``rw_last``            1      raw buffer        last word of the window
   ``rw_pad``             1      raw buffer        one of the two zero words after it
   ====================== ====== ================= ===================================

Configuration from the register file, taken into each unit's own shadow
registers on ``cfg_load`` (window settings into capture on ``arm``):

.. table::

   ====================== ============ ===================================
   Signal                 Bits         Loaded by
   ====================== ============ ===================================
   ``cfg_eq_taps``        5 x 8        equalizer (four copies, one a phase)
   ``cfg_pulse_taps``     5 x 8        residual
   ``cfg_slice_level``    8            slicer, erasure
   ``cfg_erase_thr``      20           erasure
   ``cfg_decay``          8 x 18       lane l takes field l
   ``cfg_det_floor``      32           solver
   ``cfg_window``         8            capture, W / 64 (16 to 128)
   ``cfg_post_trigger``   10           capture, PT / 8
   ====================== ============ ===================================

Estimate, from the solver to the baseline generator. The values change only
between passes, and the baseline generator copies them at ``pass_start``.

.. table::

   ====================== ====== ===================================
   Signal                 Bits   Meaning
   ====================== ====== ===================================
   ``est_offset``         16     ofs, 4 fraction bits
   ``est_amplitude``      16     amp, 4 fraction bits
   ``est_decay``          18     d
   ====================== ====== ===================================

Points and sums. ``pt_valid`` is high once per point, never in two
consecutive cycles, and points arrive in order 0 to M - 1 in passes 1 to 3
only. ``pt_first`` marks point 0 and ``pt_last`` point M - 1. Lane sums and
the shared sums are final at most 8 cycles after ``pt_last``, and hold
until the next ``pass_start``, which clears them. The residual unit sends
the point and its tags to the lanes as ``lane_pt_valid``,
``lane_pt_value``, ``lane_pt_first`` and ``lane_pt_last``, from copies of
its own registers with a delayed clock, and ``pt_last`` to the sequencer.
The lanes' ports keep the ``pt_`` names.

.. table::

   ====================== ============= ============ =================================
   Signal                 Bits          From         Meaning
   ====================== ============= ============ =================================
   ``pt_valid``           1             residual     point present
   ``pt_value``           15            residual     v[p], signed
   ``pt_first``           1             residual     p = 0
   ``pt_last``            1             residual     p = M - 1
   ``sum_n``              11            residual     N
   ``sum_y``              24            residual     S_y, signed
   ``sum_yy``             40            residual     S_yy
   ``lane_se``            LANES x 40    lanes        S_e
   ``lane_see``           LANES x 40    lanes        S_ee
   ``lane_sey``           LANES x 40    lanes        S_ey, signed
   ``lane_decay``         LANES x 18    lanes        each lane's shadow decay
   ====================== ============= ============ =================================

Solver. ``solve_start`` is given by the sequencer 8 cycles after
``pt_last``. ``solve_done`` follows within 128 cycles, counted from the
``solve_start`` cycle. The estimate registers are cleared on ``cfg_load``
and, when a lane qualifies, take the new estimate in the ``solve_done``
cycle.

.. table::

   ====================== ====== ===================================
   Signal                 Bits   Meaning
   ====================== ====== ===================================
   ``solve_start``        1      pulse from the sequencer
   ``solve_done``         1      pulse, estimate updated
   ``solve_fit``          1      a lane qualified in this solve
   ``solve_lane``         3      winning lane (0 when none qualified)
   ====================== ====== ===================================

Output word. ``out_we`` is the east-spine write register of the
correction path. The output buffer presents it to the bank that
``out_waddr`` selects, and the SRAM takes it at the next clock edge.

.. table::

   ====================== ====== ===================================
   Signal                 Bits   Meaning
   ====================== ====== ===================================
   ``out_we``             1      write one output word (pass 4 only)
   ``out_waddr``          10     window word index w
   ``out_wdata``          64     eight bytes {0, mark, s}, sample 0 in 7:0
   ====================== ====== ===================================

Register file and core. The register domain drives only the D inputs of
core shadow registers, and the core drives only registered status. Both
are single-cycle synchronous paths between ``csr_clk`` and ``clk``. A
command is a toggle of ``cmd_toggle`` with ``cmd_code`` held stable from
the same ``csr_clk`` edge until the next command. Events return as toggles,
which the register file turns into ``IRQ_STATUS`` bits.

.. table::

   ====================== ====== ============ =============================================
   Signal                 Bits   From         Meaning
   ====================== ====== ============ =============================================
   ``cmd_toggle``         1      csr          flips once per accepted command write
   ``cmd_code``           2      csr          1 ARM, 2 RETRY, 3 DISARM
   ``csr_rst``            1      csr sync     register domain in reset (core registers it)
   ``st_core_reset``      1      core         registered copy of the core reset
   ``st_state``           3      sequencer    ``STATUS.STATE``
   ``st_window_valid``    1      sequencer    ``STATUS.WINDOW_VALID``
   ``st_draining``        1      out buffer   ``STATUS.DRAINING``
   ``st_fit_failed``      1      sequencer    ``STATUS.FIT_FAILED``
   ``st_win_length``      14     capture      ``WIN_LENGTH``
   ``st_win_start``       10     capture      ``WIN_START``
   ``st_win_onset``       10     capture      ``WIN_ONSET``
   ``st_lost_beats``      32     capture      ``LOST_BEATS``
   ``st_fit_status``      12     sequencer    ``FIT_STATUS``
   ``st_pass_est``        3 x 32 sequencer    ``PASS1_EST`` to ``PASS3_EST``
   ``st_syy``             40     sequencer    S_yy of the last fit pass
   ``st_perf_retry``      32     sequencer    ``PERF_RETRY``
   ``st_perf_latency``    8      sequencer    ``PERF_LATENCY``
   ``ev_captured``        1      sequencer    toggle: window captured
   ``ev_done``            1      sequencer    toggle: pass 4 wrote its last word
   ``ev_drained``         1      out buffer   toggle: last beat of a drain taken
   ``ev_refused``         1      sequencer    toggle: a command was refused
   ``ev_cleared``         1      sequencer    the toggles were cleared in the last two cycles
   ====================== ====== ============ =============================================

The estimate registers ``est_offset``, ``est_amplitude`` and ``est_decay``
of the solver are read directly as ``EST_OFFSET``, ``EST_AMPLITUDE`` and
``EST_DECAY``.

Hierarchy. The top ``hawkbit_tac`` holds every instance below, with these
names. The SRAM instances are generate blocks named ``u_raw_bank[i]`` and
``u_out_bank[i]``, each holding a ``tac_sram_256x64`` named ``u_ram``,
whose ``fakeram_256x64`` is ``u_macro``.

.. table::

   ============================= ====================== ==========================================
   Instance                      Module                 Clock
   ============================= ====================== ==========================================
   ``u_core_reset``              ``tac_reset_sync``     ``clk``
   ``u_csr_reset``               ``tac_reset_sync``     ``csr_clk``
   ``u_csr``                     ``tac_csr``            ``csr_clk``
   ``u_capture``                 ``tac_capture``        ``clk`` through ``u_gate_capture``
   ``u_raw_buffer``              ``tac_raw_buffer``     ``clk``
   ``u_sequencer``               ``tac_sequencer``      ``clk``
   ``u_baseline``                ``tac_baseline``       ``clk``
   ``u_equalizer``               ``tac_equalizer``      ``clk``
   ``u_slicer``                  ``tac_slicer``         ``clk``
   ``u_residual``                ``tac_residual``       ``clk``
   ``u_erasure``                 ``tac_erasure``        ``clk`` through ``u_gate_erasure``
   ``u_lane[l].u_fit``           ``tac_fit_lane``       ``clk`` through ``u_lane[l].u_gate``
   ``u_solver``                  ``tac_solver``         ``clk`` through ``u_gate_solver``
   ``u_out_buffer``              ``tac_out_buffer``     ``clk`` through ``u_gate_drain``
   ``u_raw_bank[i].u_ram``       ``tac_sram_256x64``    ``clk``
   ``u_out_bank[i].u_ram``       ``tac_sram_256x64``    ``clk``
   ============================= ====================== ==========================================

The baseline, equalizer, slicer, residual, erasure and fit lane units each
hold a ``tac_reset_copy`` named ``u_reset_copy`` (register ``copy``), which
is clocked by the ungated ``clk`` in every unit. The erasure unit and the
lanes receive it on their ``free_clk`` input.

Each clock gate's enable is ORed with the core reset and with
``cfg_load``, so that registers behind a closed gate still see the reset
and their shadow registers load while the rest of the unit is idle.
