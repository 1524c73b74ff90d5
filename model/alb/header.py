"""Routing header fields"""

from dataclasses import dataclass

HEADER_BITS = 96
DESTINATION_BITS = 12
SOURCE_BITS = 12
ADDRESS_BITS = 46
CLASS_BITS = 4
RESERVED_BITS = 22


@dataclass(frozen=True)
class Header:
    destination: int
    source: int
    address: int
    message_class: int
    reserved: int = 0

    @property
    def group(self):
        return self.destination & 0x1FF

    def pack(self):
        word = self.destination & 0xFFF
        word |= (self.source & 0xFFF) << 12
        word |= (self.address & ((1 << ADDRESS_BITS) - 1)) << 24
        word |= (self.message_class & 0xF) << 70
        word |= (self.reserved & ((1 << RESERVED_BITS) - 1)) << 74
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            destination=word & 0xFFF,
            source=(word >> 12) & 0xFFF,
            address=(word >> 24) & ((1 << ADDRESS_BITS) - 1),
            message_class=(word >> 70) & 0xF,
            reserved=(word >> 74) & ((1 << RESERVED_BITS) - 1),
        )
