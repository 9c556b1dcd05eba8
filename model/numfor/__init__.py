from .arith import APSK16, IDLE, PSK8, QPSK
from .carrier import Carrier, Context, Registers, run_dwell
from .device import Demod
