Reset order at power-up
=======================

The testbench does not check the write acknowledges of STATUS and COMMIT, so
``tests/register_ack`` was written to check them on the RTL of 3fc4aaa. Its
first run applied both resets from time zero and released each after its own
4 cycles, as the interface allows. The write acknowledges were right, but the
read-write registers did not read their reset values in the four-state
simulation::

   FAIL register 0x03 after reset: 0x00000xxx, expected 0x00000112
   FAIL register 0x04 after reset: 0x0000xxxx, expected 0x00000040
   ...
   FAIL register 0x15 after reset: 0x000000xx, expected 0x00000048
   register_ack: FAIL, 17 of 29 acknowledges wrong

A trace of the weights word showed the reset value loaded at 2.4 ns and lost
at 6.2 ns, one core cycle after the core reset ended, when the enable of the
word's clock gate went unknown. That enable is the core's ``access``, which
comes from the control side's request through the synchronizer
``u_register_port.u_req_sync``. The core leaves reset about 5 ns after
power-up, while the control reset takes effect only at the second or third
control edge (20 to 30 ns). Until then the request flop and the held address,
data and write bit keep their power-up values, and the core can take them as a
write.

This is not only an unknown of the simulation. With drawn power-up states in
two-state simulation, 5 of 400 seeds (59, 132, 239, 282 and 374) end with a
wrong value in one register, for example QUANT_SCALE5 at 0x7611 in place of
14564 (seed 59). The other 395 pass.

The RTL is frozen, so the fault is not mended here. The bench's default
sequence releases the core reset with the control reset, both held low for 4
control cycles, which clears the request before the core can see it. Under it
the four-state run is clean and all 29 checks pass. That sequence is now a
rule in the integration notes, the fault is row T1 of the design review, and
the two sequences are two targets:

================================  ==============================================
Target                            Result on 3fc4aaa
================================  ==============================================
``make register-ack``             passes (29 checks); the copy that decodes the
                                  COMMIT write at STATUS fails as it should
``make register-reset-order``     fails: 16 registers unknown in four states,
                                  QUANT_SCALE5 wrong for the drawn state 59
================================  ==============================================

``make register-ack`` runs in CI and in ``make signoff``. ``make
register-reset-order`` stays out of both because it fails, and it is listed in
the release notes. The gate-level netlist was not simulated in either
sequence.
