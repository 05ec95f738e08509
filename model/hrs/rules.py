# ============================================================================
# rules.py -- prefixes, rules, headers and the brute-force matcher
# ============================================================================
from dataclasses import dataclass
from typing import NamedTuple, Optional

from .params import GROUP_LENGTHS, RULE_ID_BITS


class CompileError(Exception):
    pass


def parse_address(text):
    parts = [int(part) for part in text.split(".")]
    if len(parts) != 4 or any(not 0 <= part <= 255 for part in parts):
        raise ValueError(f"bad IPv4 address {text!r}")
    return parts[0] << 24 | parts[1] << 16 | parts[2] << 8 | parts[3]


def format_address(address):
    return ".".join(str(address >> shift & 0xff) for shift in (24, 16, 8, 0))


def group_of(length):
    for group, (low, high) in enumerate(GROUP_LENGTHS):
        if low <= length <= high:
            return group
    raise ValueError(f"bad prefix length {length}")


class Prefix(NamedTuple):
    value: int
    length: int

    @classmethod
    def make(cls, value, length):
        if not 0 <= length <= 32:
            raise ValueError(f"bad prefix length {length}")
        mask = (0xffffffff << (32 - length)) & 0xffffffff
        return cls(value & mask, length)

    @classmethod
    def parse(cls, text):
        address, _, length = text.partition("/")
        return cls.make(parse_address(address), int(length) if length else 32)

    @property
    def group(self):
        return group_of(self.length)

    @property
    def last(self):
        return self.value | (0xffffffff >> self.length if self.length < 32 else 0)

    def covers(self, address):
        return self.value <= address <= self.last

    def contains(self, other):
        return other.length >= self.length and self.covers(other.value)

    def __str__(self):
        return f"{format_address(self.value)}/{self.length}"


FULL_RANGE = (0, 0xffff)


@dataclass(frozen=True)
class Rule:
    src: Prefix
    dst: Prefix
    src_ports: tuple = FULL_RANGE
    dst_ports: tuple = FULL_RANGE
    protocol: Optional[int] = None
    rule_id: int = 0

    def check(self):
        for low, high in (self.src_ports, self.dst_ports):
            if not 0 <= low <= high <= 0xffff:
                raise CompileError(f"rule {self.rule_id}: bad port range {low}..{high}")
        if self.protocol is not None and not 0 <= self.protocol <= 0xff:
            raise CompileError(f"rule {self.rule_id}: bad protocol {self.protocol}")
        if not 0 <= self.rule_id < 1 << RULE_ID_BITS:
            raise CompileError(f"rule ID {self.rule_id} out of range")

    def matches(self, header):
        return (self.src.covers(header.src) and self.dst.covers(header.dst)
                and self.src_ports[0] <= header.src_port <= self.src_ports[1]
                and self.dst_ports[0] <= header.dst_port <= self.dst_ports[1]
                and (self.protocol is None or self.protocol == header.protocol))


@dataclass(frozen=True)
class Header:
    handle: int
    src: int
    dst: int
    src_port: int
    dst_port: int
    protocol: int

    def encode(self):
        return (self.handle << 104 | self.src << 72 | self.dst << 40
                | self.src_port << 24 | self.dst_port << 8 | self.protocol)


def brute_force(rules, header):
    return sorted(rule.rule_id for rule in rules if rule.matches(header))
