ADC capture
~~~~~~~~~~~

``adc_capture`` registers ADC_I and ADC_Q on every clk_adc edge in flops that
are placed next to the pins, and hands each registered sample to the sample
FIFO with ``capture_valid``. The pin registers load on every edge and have no
clock gate. A gate would add insertion delay to the very paths that must hold
against the ADC's 1.2 ns minimum data delay, and the registers never idle
outside a reset anyway.

``capture_valid`` is cleared while the adc reset (``rst_n``) or the core reset
synchronized into clk_adc (``peer_rst_n``) is asserted. It rises at the first
clk_adc edge after both are released, and that edge also captures the first
sample that the FIFO will take. Samples on the pins during either reset are
never written, so no sample from before or during a reset reaches the core.

A reset also drops the sample that the pin registers hold at the moment it is
asserted. That sample was taken at the last clk_adc edge and would be written
to the FIFO at the next one, but the reset synchronizers assert their outputs
at once, so ``capture_valid`` is already low at that edge. Because each
synchronizer releases two clk_adc edges after its pin (rst_adc_n or
rst_core_n) rises, the first sample written after a reset is the one on the
pins at the third clk_adc edge after the later pin is released, or the fourth
when the release falls close to an edge.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - clk_adc tree
   * - ``rst_n``
     - in
     - adc reset, synchronized into clk_adc
   * - ``peer_rst_n``
     - in
     - core reset, synchronized into clk_adc
   * - ``adc_i[7:0]``, ``adc_q[7:0]``
     - in
     - ADC codes, two's complement
   * - ``capture_valid``
     - out
     - high in every clk_adc cycle while both resets are released
   * - ``capture_i[7:0]``, ``capture_q[7:0]``
     - out
     - the codes registered at the last edge
