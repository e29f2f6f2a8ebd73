# Whitebeam-RBF reference model

from .beam import ModelError, beam_sample, frame_halves
from .chip import FAST, SLOW, TIMINGS, Chip, Frame, Reset, Stimulus, Timing
from .ports import Clock
