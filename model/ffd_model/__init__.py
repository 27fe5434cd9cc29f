"""Functional reference model of the Bastia-FFD field decoder."""

from .codes import (
    ASCII, INT32, INT64, UINT32, UINT64,
    CONSTANT, COPY, DEFAULT, DELTA, INCREMENT, NONE,
    Descriptor, Record, Template,
)
from .wire import ABSENT, NULL, PRESENT, Raw, Sized, encode_message, split_windows
from .decoder import FieldDecoder, Message
from .registers import RegisterFile
from .config import ConfigWriter
