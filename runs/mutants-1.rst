Mutation survivors of the frozen RTL
====================================

The mutation check passes its bars, but eight mutants survived the earlier
run (out folder ``scppm_fn``): three of the 30 drawn over all modules and
five of the 20 in control logic. We took each one apart against the RTL,
ran it alone in Verilator with the bench, and looked for an input sequence
within the interface notes that changes a port. None exists for any of the
eight, so the bench is unchanged and each survivor has a written argument
below. No case was added.

The arguments were checked by simulation as well. Each mutant ran beside
the unmutated RTL in one scratch harness, with the same inputs and every
port compared twice a cycle, for three seeds of 600,000 cycles: random
symbols with spill, limit (1 to 8) and table beats inside the credits,
``out_ready`` high, random, low or in short bursts, and resets at random
times and lengths, some of them restarting the sequence. No port differed.
The harness is not part of the project and proves nothing by itself.

Read timing of the memories
---------------------------

Three of the survivors (12, 104 and 110) rest on one property of the memory
wrapper ``sram_256x64``. A read requested in cycle X reaches the macro at
the edge that ends cycle X+1, the word is captured at the end of X+2, and
its user takes the capture register at the end of X+3. Every user takes it
in exactly that cycle:

.. list-table::
   :header-rows: 1

   * - read
     - taken by
   * - inner symbol word
     - ``symbol_low`` (inner window input stage)
   * - inner backward metric
     - ``backward_hold``
   * - outer backward metric
     - ``backward_init`` with source 1
   * - inner a-priori word
     - ``reader_write``
   * - egress decision word
     - ``read_pipe[2]``

Any other access to the same macro changes the capture register at the end
of X+3 at the earliest, which is the edge at which the user samples the old
value. A fault that only adds accesses, or that lets the capture register
follow writes, therefore never changes a word that is used.

Survivors
---------

- **12** (interleaver, outer-to-inner bank 0, ``read_pending`` stuck at 1).
  The capture register also loads after writes, where the macro returns the
  old word. By the read timing above no user samples it then.

- **15** (``SE`` of the clock gate of interleaver bank 1, outer to inner,
  stuck at 1). The bank clock runs freely. The gate stays open for three
  edges after each request, so by the time it would close, the request and
  read-pending flops already hold 0 and further edges change nothing. A
  reset that cuts a request in flight leaves that access pending. The gated
  bank performs it at its next request and the free-running one at once,
  and in both it comes before any new access. This is a change of power
  only.

- **29** (ingress ``read_pointer[2]`` inverted at the flop output). The
  pointer holds by reloading its own inverted output, so bit 2 of the flop
  flips in every ``clk_dec`` cycle in which the pointer does not move. The
  reset holds the flop at 0 until ``Er``, and ``Er`` and every rising edge
  of ``clk_in`` after it fall on ``E0`` + 5 + 2k, so in each cycle that
  starts with a rising edge of ``clk_in`` the pointer reads correctly, and
  only in those cycles can a beat leave the FIFO. The credit side
  samples the pointer at rising edges of ``clk_in``. In simulation a clock
  made from ``clk_dec`` ticks after the ``clk_dec`` flops have taken their
  new values, so it sees the same correct value. No port can differ in the
  simulator. On silicon the ``clk_in`` flops sample before the edge, where
  the pointer is off by four. The seen pointer, reset to 0, would then
  differ from it after every reset and a ninth credit would come back,
  which the bench's credit check would fail in a simulation with clock
  delays. The mutation check cannot show this. The RTL moves the pointer only on falling edges of ``clk_in`` to
  avoid this race.

- **92** (egress ``!word_valid`` stuck at 1 in ``beat_write``). The
  changed term matters only in the cycle in which the last word of a
  codeword (word 39) arrives with 1 to 31 bits in the packer, and only if
  that cycle begins with a rising edge of ``clk_out``. The bits up to word
  37 are 2,412, which is 12 modulo 32, so after word 38 is merged the packer
  holds at least 76 bits and the read of word 39 waits until a beat write
  brings it to 64 or fewer. Beat writes happen only in ``clk_out`` slot
  cycles, so the read is issued one cycle after a slot and its word arrives
  five cycles later, two cycles away from the slot phase. The condition
  never meets a slot.

- **98** (``buffer_spill`` of the channel memory written in every cycle). The
  buffer that ingress fills (``fill_target``) takes the current spill
  coefficient in every cycle instead of once at its last symbol, and the
  value at the last symbol is the same. Decode control copies a buffer's
  spill only when it starts that buffer. For the fault to reach it, ingress
  would have to point at a full buffer that has not started. After buffer
  A fills, ingress points at B and takes no beat until B is free. The
  decoder is then idle or decoding B, so A starts within two cycles of the
  end of B's decode, long before B can fill.

- **99** (``crc_tail`` without ``count == 1269``). One of the two tail
  bits, 2,518 or 2,519, is no longer masked from the syndrome. Both are
  always decided 0. A path with either tail bit at 1 ends in a state other
  than 0 and gets ``K = -256`` at the end of the outer trellis, while the
  path with both tail bits at 0 and the same earlier bits ends in state 0.
  The two differ only in the branches of the last two steps, which lie in
  the last sub-window, whose backward pass starts from the end metrics.
  With a-priori values limited to -31..31, two branches of one step differ
  by at most 62, so the zero path wins by at least 256 - 124 = 132. In the
  runs we probed (clean, noisy, workload, hard) the tail differences stood
  between -349 and -256. The mask is redundant, and no codeword can make
  the CRC outcome depend on the tail.

- **104** (channel buffer 1, macro 0, ``read_pending`` stuck at 1). As for
  12, the capture register follows metric, decision and fill writes, and
  the read timing above means no user samples it then.

- **110** (``win_en[0]`` of the channel memory held at 1). Window 0's port
  requests a read of the decoding buffer in every cycle in which neither
  SISO uses it. ``win_we`` still comes from the SISOs, and the outer SISO
  sets it only with its own enable, so every extra request is a read, at
  the address that the outer SISO presents. The macros of a decoding
  buffer get no fill or egress request, and by the read timing above the
  extra words are never used. The extra reads cost power only.

Results
-------

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - ``scppm_fn``
     - ``sig-1``
     - answer
   * - 12
     - all
     - survived
     - survived
     - unobservable (read timing)
   * - 15
     - all
     - survived
     - survived
     - unobservable (power only)
   * - 29
     - all
     - survived
     - survived
     - unobservable in simulation, not on silicon (see 29 above)
   * - 92
     - control
     - survived
     - survived
     - unobservable (packer count and slot phase)
   * - 98
     - control
     - survived
     - survived
     - unobservable (buffer order)
   * - 99
     - control
     - survived
     - survived
     - unobservable (tail always decided 0)
   * - 104
     - control
     - survived
     - survived
     - unobservable (read timing)
   * - 110
     - control
     - survived
     - survived
     - unobservable (extra reads only)

The closing run, with the bench as it stood, was::

   signoff run signoff/scppm_slice.toml --only lock,design,bench,coverage,mutants \
       --out SCRATCH/sig-1 -j 6

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 21 s
   PASS  bench        14 of 14 items passed, 54 s
   PASS  coverage     3 of 3 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 429 s
   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  75 % (at least 70), 15 of 20 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF PARTIAL scppm_slice (not signed off): 5 passed

Its verdicts match the earlier run mutant for mutant, and 93 was again set
aside by rule. The ten bench runs took 2.0 s of simulation together
(``workload`` 0.57 s, the longest). The arguments above are not formal
proofs, and the check's own proof left all eight undecided within its time
limit (their proof logs are empty).
