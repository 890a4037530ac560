from . import caseio, channel, coefficients, stream
from .cimbalom import Cimbalom

__all__ = ["Cimbalom", "caseio", "channel", "coefficients", "stream"]
