"""Reference model of the Sivakasi-DBF beamformer."""
