r42 Hold ECO on the register port's inputs
==========================================

Runs r40 and r41 showed delay cells on the register port's long input
paths: the hold ECO had spent 37 ps of the address decode into
``cfg_error`` on the 1.5:1 layout, and the flow's repair 35 ps of the same
decode on the square, for the hold of other loads of the same gate. Three
changes to ``flow/hold_eco.tcl`` were tried in turn from the recovered
databases of run r41, each followed by sign-off's timing and the port
branch record.

- The port's reserve (r42a): a delay cell goes on a pin of a register-port
  path only where the path keeps ``RECOVERY_REGISTER_PORT_TARGET`` (38 ps)
  of setup after it. Inputs of the 1.5:1 layout: +28.8 to +24.7 ps, since
  other cells then went onto other paths. The square was unchanged.
- Loads moved ahead of a hold cell where their own hold keeps the target
  (r42a): 18 loads on the 1.5:1 layout and none on the square, where the
  loads behind the cell needed most of its delay.
- Every hold cell whose loads all lie on the port's paths removed, and the
  delay put back by the ECO's rounds on the pins nearest each endpoint that
  have the setup, which on a path that joins a longer one is the short
  branch in front of the joining gate (r42b): 79 cells removed and 215 put
  in on the 1.5:1 layout, 101 and 277 on the square.

.. list-table::
   :header-rows: 1

   * - sign-off, SS setup / FF hold of the inputs
     - 1.5:1
     - square
   * - r41
     - +28.8 / +14.0 ps
     - +16.7 / +6.3 ps
   * - r42b
     - +27.8 / +12.9 ps
     - +19.2 / +2.4 ps

On the square, 64 input endpoints were left under the ECO's 14 ps target,
because no pin of their paths had the setup for the smallest cell
(BUFx2 RVT, taken at 50 ps of room). The worst input moved to the address
decode into ``read_select[7]``, whose cells were LVT where the flow's repair
had left them SLVT: the recovery had taken them back. After its stepping
rounds that path had +45.6 ps by the recovery's reading, over the 38 ps
below which cells keep their flavor, and the later rounds, which guard only
each group's worst path, slowed it to +21.9 ps. That is run r43's first
fix.
