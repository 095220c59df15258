Karlo-TFM
=========

Karlo-TFM is the resonance thickness-mapping engine of a phased-array
corrosion inspection instrument. It takes focused waveforms from the TFM
beamformer, measures the spacing of each pixel's resonance comb with
Goertzel filters in four ``fit_lane`` partitions, and delivers a
wall-thickness map. It is built in IHP SG13G2 at 136 MHz.

.. toctree::
   :maxdepth: 1

   specification
   floorplan
   interface
   verification
   integration
   design_review
